#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

TOP = "julgoldite_ddc"
CORNERS = ("ss", "ff")
ARCS = (
    ("sysref", "setup"),
    ("sysref", "hold"),
    ("s_axil_wdata[0]", "setup"),
    ("s_axil_wdata[0]", "hold"),
    ("m_axis_tvalid", "late"),
    ("m_axis_tvalid", "early"),
    ("s_axil_rvalid", "late"),
    ("s_axil_rvalid", "early"),
)
SESSION_TIMEOUT = 3600
FIGURE_LINE = re.compile(
    r"^liberty_compare: figure (ss|ff) (block|view) (ocv|plain) (\S+) (setup|hold|late|early) (-?\d+\.\d+)$")
HEADINGS = ("Corner", "Arc", "Block with OCV", "Block without OCV", "View", "View less block")
# the widths of the run record's table, widened for longer figures
WIDTHS = (6, 21, 14, 17, 8, 16)


def fail(message):
    print(f"liberty_compare: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"{what} {path} is missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest_checksums(path):
    text = open(path, encoding="utf-8").read()
    database = re.search(r"database\s+(\S+)\s+\(sha256\s+([0-9a-f]{64})\)", text)
    if not database:
        fail(f"{path} names no database checksum")
    files = {}
    name = None
    for line in text.splitlines():
        if re.fullmatch(r"\S+", line):
            name = line
        else:
            match = re.fullmatch(r"\s+sha256 ([0-9a-f]{64})", line)
            if match and name:
                files[name] = match.group(1)
    return database.group(2), files


def commit(repository):
    try:
        head = subprocess.run(["git", "-C", repository, "rev-parse", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", repository, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"the commit of {repository} cannot be read: {error}")
    if changes:
        return f"{head}, with local changes to {', '.join(line[3:] for line in changes)}"
    return head


def session(command, script, variables, log_path):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **variables},
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired as expired:
            log.write(expired.stdout or "")
            fail(f"{log_path}: no result after {SESSION_TIMEOUT} s")
        except OSError as error:
            fail(f"{command} cannot run: {error}")
        log.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:].rstrip("\n") + "\n")
        fail(f"{log_path}: the session ended with status {result.returncode}")
    return result.stdout, time.monotonic() - started


def read_figures(output, log_path, corner, side, figures):
    variants = ("ocv", "plain") if side == "block" else ("plain",)
    expected = {(corner, side, variant, port, check) for variant in variants for port, check in ARCS}
    for line in output.splitlines():
        if not line.startswith("liberty_compare: figure"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            fail(f"{log_path}: unparsed figure line: {line}")
        key = match.groups()[:5]
        if key not in expected or key in figures:
            fail(f"{log_path}: unexpected or repeated figure: {line}")
        figures[key] = float(match.group(6))
    missing = [key for key in expected if key not in figures]
    if missing:
        fail(f"{log_path}: no figure for {' '.join(missing[0])}")


def table(figures):
    rows = []
    for corner in CORNERS:
        for port, check in ARCS:
            ocv = figures[(corner, "block", "ocv", port, check)]
            plain = figures[(corner, "block", "plain", port, check)]
            view = figures[(corner, "view", "plain", port, check)]
            rows.append((corner.upper(), f"{port} {check}", f"{ocv:,.2f}", f"{plain:,.2f}", f"{view:,.2f}",
                         f"{view - ocv:+,.1f}"))
    widths = [max([width, len(heading)] + [len(row[column]) for row in rows])
              for column, (width, heading) in enumerate(zip(WIDTHS, HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Port arcs of the func timing views against the block's own timing")
    parser.add_argument("output", help="table file")
    parser.add_argument("--work", required=True, help="folder for the wrapper netlists and session logs")
    parser.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 2")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit -threads 2")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="a view of the manifest to read in place of the corner's func view")
    arguments = parser.parse_args()

    build = os.path.abspath(environment("FLOW_BUILD"))
    flow = os.path.abspath(environment("FLOW_DIR"))
    sdc = readable(os.path.abspath(environment("FLOW_SDC")), "constraints")
    script = readable(os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_compare.tcl"), "script")
    views = os.path.join(build, "views")
    database = readable(os.path.join(build, "final", f"{TOP}.odb"), "database")
    manifest = readable(os.path.join(views, "MANIFEST.txt"), "views manifest")
    spefs = {corner: readable(os.path.join(views, f"{TOP}_{corner}.spef"), f"{corner.upper()} SPEF")
             for corner in CORNERS}
    libraries = {corner: os.path.join(views, f"{TOP}_func_{corner}.lib") for corner in CORNERS}
    for replacement in arguments.liberty:
        corner, _, path = replacement.partition("=")
        if corner not in CORNERS or not path:
            fail(f"--liberty {replacement} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        libraries[corner] = os.path.abspath(path)
    for corner in CORNERS:
        readable(libraries[corner], f"{corner.upper()} Liberty view")

    # every file read must be the one that make views recorded for this database
    database_checksum, checksums = manifest_checksums(manifest)
    if sha256(database) != database_checksum:
        fail(f"{database} is not the database that {manifest} was made from")
    for path in list(spefs.values()) + list(libraries.values()):
        name = os.path.basename(path)
        if os.path.dirname(path) != views or checksums.get(name) != sha256(path):
            fail(f"{path} is not the {name} of {manifest}")
    revision = commit(os.path.dirname(os.path.dirname(script)))

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    common = {"FLOW_DIR": flow, "FLOW_SDC": sdc, "COMPARE_WORK": work}

    # the views first, since they take seconds and the block takes minutes
    figures = {}
    for side, command in (("view", arguments.sta), ("block", arguments.openroad)):
        for corner in CORNERS:
            variables = {**common, "COMPARE_SIDE": side, "COMPARE_CORNER": corner}
            if side == "view":
                variables["COMPARE_LIBERTY"] = libraries[corner]
            else:
                variables.update(COMPARE_DB=database, COMPARE_SPEF=spefs[corner])
            log_path = os.path.join(work, f"{side}_{corner}.log")
            output, seconds = session(command, script, variables, log_path)
            read_figures(output, log_path, corner, side, figures)
            print(f"liberty_compare: {corner.upper()} {side} timed in {seconds:.0f} s")

    real = os.path.realpath
    lines = [
        "Port arcs of the func timing views against the block's own timing, in ps",
        "",
        f"database     {real(database)}",
        f"constraints  {real(sdc)}",
    ]
    for corner in CORNERS:
        lines.append(f"{corner.upper()} SPEF      {real(spefs[corner])}")
        lines.append(f"{corner.upper()} view      {real(libraries[corner])}")
    lines += [f"commit       {revision}", ""] + table(figures)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".new", "w") as file:
        file.write(text)
    os.replace(arguments.output + ".new", arguments.output)
    print(text, end="")


if __name__ == "__main__":
    main()
