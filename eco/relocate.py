"""Writes the patched copy's design.json with its sources counted from the project's root.

The bench reads its case data from tests/cases in the root, which the patch leaves as it is.
"""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(source))


def moved(path):
    return prefix + path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(source, "w"), indent=2)
