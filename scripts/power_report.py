#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

SPLIT = ("power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
         "combinational_power", "macro_power", "pad_power")


def fail(message):
    print(f"power_report: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def rows(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
            fail(f"{path} does not have the columns {' '.join(columns)}")
        result = list(reader)
    if not result:
        fail(f"{path} has no rows")
    return result


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power figures split by kind, module and clock gate")
    parser.add_argument("signoff", help="folder of a sign-off run (report.json and power/instances.tsv)")
    parser.add_argument("hierarchy", help="folder with hierarchy.tsv and clock_gates.tsv of scripts/power_hierarchy.tcl")
    parser.add_argument("limits", help="limits file with [power.macro_mw]")
    parser.add_argument("output", help="report file")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    missing = [f"{name}_mw" for name in SPLIT if f"{name}_mw" not in figures]
    if missing:
        fail(f"{report_path} has no {' '.join(missing)}")
    with open(arguments.limits, "rb") as file:
        macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{arguments.limits} has no [power.macro_mw]")

    instances = rows(os.path.join(arguments.signoff, "power", "instances.tsv"),
                     ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    hierarchy = {row["instance"]: row for row in rows(os.path.join(arguments.hierarchy, "hierarchy.tsv"),
                                                          ("instance", "kind", "module", "by"))}
    gates = rows(os.path.join(arguments.hierarchy, "clock_gates.tsv"), ("gate", "enable_duty", "flops"))

    # each instance's power, with the assumed power of a memory added as sign-off adds it
    totals = collections.Counter()
    modules = collections.defaultdict(collections.Counter)
    added = 0.0
    for row in instances:
        name = row["instance"]
        if name not in hierarchy:
            fail(f"{name} of instances.tsv is not in the database that hierarchy.tsv was made from")
        mw = float(row["total_w"]) * 1e3
        memory = macro_mw.get(row["cell"], 0.0)
        added += memory
        for column in ("internal_w", "switching_w", "leakage_w"):
            totals[column] += float(row[column]) * 1e3
        entry = hierarchy[name]
        by = entry["by"]
        module = entry["module"] if by in ("name", "forward", "backward") else {
            "clock_tree": "(clock tree buffers)", "spare": "(spare cells)", "physical": "(tap and fill cells)",
            "none": "(cells reaching no named cell)"}[by]
        kind = "memory" if entry["kind"] == "macro" else ("named" if by == "name" else "attributed")
        modules[module][kind] += mw + memory
        modules[module]["total"] += mw + memory
    cells_mw = totals["internal_w"] + totals["switching_w"] + totals["leakage_w"]
    if abs(cells_mw + added - figures["power_mw"]) > 0.01:
        fail(f"instances.tsv ({cells_mw:.3f} mW) and the assumed memory power ({added:.3f} mW) do not add up to "
             f"sign-off's power_mw ({figures['power_mw']:.3f})")

    lines = ["Power of the workload, split", ""]
    lines.append(f"sign-off run    {os.path.realpath(arguments.signoff)} (verdict {report.get('verdict')})")
    lines.append(f"workload        {figures.get('workload_ns', 0) / 1e3:.1f} us, "
                 f"{figures.get('workload_energy_nj', 0) / 1e3:.2f} uJ")
    lines += ["", "Figure                 mW"]
    for name in SPLIT:
        lines.append(f"{name:<22} {figures[name + '_mw']:8.2f}")
    lines += ["", f"instances.tsv: internal {totals['internal_w']:.2f}, switching {totals['switching_w']:.2f}, "
                  f"leakage {totals['leakage_w']:.2f}, sum {cells_mw:.2f} mW; assumed memory power "
                  f"(power.macro_mw) {added:.2f} mW; together {cells_mw + added:.2f} mW = power_mw"]

    lines += ["", "Largest consumers by module, two levels (mW; memories with their assumed power)", "",
              f"{'module':<40} {'total':>8} {'memories':>9} {'named':>8} {'attributed':>10}"]
    ranked = sorted(modules.items(), key=lambda item: -item[1]["total"])
    for module, figure in ranked[:10]:
        lines.append(f"{module:<40} {figure['total']:8.2f} {figure['memory']:9.2f} {figure['named']:8.2f} "
                     f"{figure['attributed']:10.2f}")
    rest = sum(figure["total"] for _, figure in ranked[10:])
    lines.append(f"{'other ' + str(len(ranked) - 10) + ' rows':<40} {rest:8.2f}")
    counts = collections.Counter(entry["by"] for entry in hierarchy.values())
    lines.append(f"cells: {counts['name']} by module path, {counts['forward']} attributed forward, "
                 f"{counts['backward']} backward, {counts['none']} reach no named cell")

    flops = sum(1 for entry in hierarchy.values() if entry["kind"] == "flop")
    spare_flops = sum(1 for entry in hierarchy.values() if entry["kind"] == "flop" and entry["by"] == "spare")
    gated = sum(int(gate["flops"]) for gate in gates)
    weighted = sum(int(gate["flops"]) * float(gate["enable_duty"]) for gate in gates)
    lines += ["", "Clock gating", "",
              f"flops {flops} ({spare_flops} of them spare), behind a clock gate {gated} ({100.0 * gated / flops:.1f}%), "
              f"{len(gates)} gates",
              f"enable duty in the workload, weighted by flops behind the gate: {weighted / gated:.4f}", "",
              f"{'gate group':<56} {'gates':>5} {'flops':>6} {'duty':>7}"]
    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    for gate in gates:
        group = re.sub(r"\[\d+\]", "[*]", gate["gate"].rsplit(".", 1)[0])
        groups[group][0] += 1
        groups[group][1] += int(gate["flops"])
        groups[group][2] += int(gate["flops"]) * float(gate["enable_duty"])
    for group, (count, flop_count, duty) in sorted(groups.items(), key=lambda item: -item[1][1]):
        lines.append(f"{group:<56} {count:5d} {flop_count:6d} {duty / max(flop_count, 1):7.4f}")

    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
