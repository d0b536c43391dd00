#!/usr/bin/env python3
"""Worst setup at SS and hold at FF of each port group in sign-off's own timing of a mode.

Reads the slack lines that sign-off writes for each endpoint (timing/MODE/CORNER/sta.tsv): the worst
path to each endpoint, with its startpoint. An input group's figure is the worst over the endpoints
whose worst path starts at one of its ports, an output group's the worst over its ports. A port whose
paths are never an endpoint's worst is not seen, so a group with no such line reads "none".
"""
import argparse
import fnmatch
import os
import sys

GROUPS = {
    "axil_inputs": ("inputs", ["s_axil_awaddr*", "s_axil_awvalid", "s_axil_wdata*", "s_axil_wstrb*", "s_axil_wvalid",
                               "s_axil_bready", "s_axil_araddr*", "s_axil_arvalid", "s_axil_rready"]),
    "axil_outputs": ("outputs", ["s_axil_awready", "s_axil_wready", "s_axil_bresp*", "s_axil_bvalid", "s_axil_arready",
                                 "s_axil_rdata*", "s_axil_rresp*", "s_axil_rvalid"]),
    "stream": ("both", ["m_axis_tdata*", "m_axis_tuser*", "m_axis_tvalid", "m_axis_tready"]),
    "slot_strobe": ("outputs", ["slot_strobe"]),
    "sysref": ("inputs", ["sysref"]),
    "sync_n": ("outputs", ["sync_n"]),
    "lanes": ("inputs", ["lane_data_*"]),
}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def worst(path, side):
    found = {}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                sys.exit(f"signoff_port_groups: FAIL unparsed slack line in {path}: {line.strip()}")
            _, _, _, is_port, slack, endpoint, startpoint = fields
            for group, (direction, patterns) in GROUPS.items():
                hit = (direction in ("inputs", "both") and matches(startpoint, patterns)) or \
                      (direction in ("outputs", "both") and is_port == "1" and matches(endpoint, patterns))
                if hit:
                    value = float(slack) * 1000.0
                    found[group] = min(found.get(group, value), value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="sign-off's timing folder of one mode, holding SS/ and FF/")
    arguments = parser.parse_args()
    tables = {}
    for corner, side in (("SS", "max"), ("FF", "min")):
        path = os.path.join(arguments.timing, corner, "sta.tsv")
        if not os.path.isfile(path):
            sys.exit(f"signoff_port_groups: FAIL {path} is missing")
        tables[side] = worst(path, side)
    print(f"sign-off's port groups in {arguments.timing}")
    for group in GROUPS:
        setup = tables["max"].get(group)
        hold = tables["min"].get(group)
        print("port group %-12s  setup %8s ps (SS)  hold %8s ps (FF)" % (
            group, "none" if setup is None else f"{setup:.1f}", "none" if hold is None else f"{hold:.1f}"))


if __name__ == "__main__":
    main()
