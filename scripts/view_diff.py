#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOP = "julgoldite_ddc"
VIEWS = [f"{mode}_{corner}_{side}" for mode in ("func", "scan_shift") for corner in ("ss", "ff")
         for side in ("early", "late")]
SAME_PS = 0.01
LISTED_PS = 0.5


def fail(message):
    print(f"view_diff: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        return file.read()


# arcs as {(pin, related pin, timing type, table): values} and pin capacitance as {pin: value}
def read_view(path):
    arcs = {}
    capacitance = {}
    pin = None
    related = ""
    kind = ""
    table = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if re.match(r"^\s*bus\(", line):
            pin = None
        elif match := re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line):
            pin = match.group(1)
            related = ""
            kind = ""
        elif match := re.match(r"^\s*capacitance\s*:\s*([-\d.eE]+);", line):
            if pin is not None:
                capacitance[pin] = float(match.group(1))
        elif re.match(r"^\s*timing\(\)\s*\{", line):
            related = ""
            kind = ""
        elif match := re.match(r'^\s*related_pin\s*:\s*"([^"]+)";', line):
            related = match.group(1)
        elif match := re.match(r"^\s*timing_type\s*:\s*(\w+);", line):
            kind = match.group(1)
        elif match := re.match(r"^\s*(\w+)\((\w+)\)\s*\{", line):
            table = match.group(1)
        elif match := re.match(r'^\s*values\("([^"]+)"\);', line):
            if pin is None or table is None:
                fail(f"{path}:{number}: values outside a pin's table")
            key = (pin, related, kind, table)
            if key in arcs:
                fail(f"{path}:{number}: a second {table} table of {pin} to '{related}' ({kind})")
            arcs[key] = [float(value) for value in match.group(1).replace(" ", "").split(",")]
    if not arcs:
        fail(f"{path} holds no timing table")
    return arcs, capacitance


def compare(before_path, after_path):
    before, before_capacitance = read_view(before_path)
    after, after_capacitance = read_view(after_path)
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        fail(f"{after_path} and {before_path} do not have the same arcs, e.g. {' '.join(map(str, only[:3]))}")
    if set(before_capacitance) != set(after_capacitance):
        fail(f"{after_path} and {before_path} do not have the same pins")
    changed = []
    for key in sorted(before):
        if len(before[key]) != len(after[key]):
            fail(f"the {key[3]} table of {key[0]} has another size in {after_path}")
        difference = max((b - a for a, b in zip(before[key], after[key])), key=abs)
        if abs(difference) > SAME_PS:
            changed.append((difference, key))
    pins = [(after_capacitance[pin] - before_capacitance[pin], pin) for pin in sorted(before_capacitance)
            if abs(after_capacitance[pin] - before_capacitance[pin]) > 1e-4]
    return len(before), changed, pins


def main():
    parser = argparse.ArgumentParser(description="Arcs of two releases' timing views, and their abstracts")
    parser.add_argument("before", help="views folder of the earlier release")
    parser.add_argument("after", help="views folder of the later release")
    parser.add_argument("output", help="report file")
    parser.add_argument("--pair", action="append", default=[], metavar="VIEW=VIEW",
                        help="compare the earlier release's first view with the later one's second")
    arguments = parser.parse_args()
    pairs = {view: view for view in VIEWS}
    for pair in arguments.pair:
        first, _, second = pair.partition("=")
        if first not in VIEWS or second not in VIEWS:
            fail(f"--pair {pair} is not VIEW=VIEW of {' '.join(VIEWS)}")
        pairs[first] = second

    lines = ["Timing views and abstract of two releases, later less earlier, in ps (capacitance in fF)", "",
             f"earlier  {os.path.realpath(arguments.before)}", f"later    {os.path.realpath(arguments.after)}", ""]
    for view, other in pairs.items():
        before_path = os.path.join(arguments.before, f"{TOP}_{view}.lib")
        after_path = os.path.join(arguments.after, f"{TOP}_{other}.lib")
        count, changed, pins = compare(before_path, after_path)
        name = view if view == other else f"{view} against {other}"
        if changed:
            largest = max(changed, key=lambda item: abs(item[0]))
            lines.append(f"{name}: {count} tables, {len(changed)} differ by more than {SAME_PS} ps, largest "
                         f"{largest[0]:+.2f} ps ({' '.join(largest[1])})")
        else:
            lines.append(f"{name}: {count} tables, none differs by more than {SAME_PS} ps")
        groups = {}
        for difference, key in changed:
            group = key[0].split("[")[0]
            count, largest = groups.get(group, (0, 0.0))
            groups[group] = (count + 1, max(largest, difference, key=abs))
        for group, (count, largest) in sorted(groups.items()):
            lines.append(f"  {group}: {count} table{'' if count == 1 else 's'}, largest {largest:+.2f} ps")
        for difference, key in changed:
            if abs(difference) >= LISTED_PS:
                lines.append(f"  {difference:+.2f}  {' '.join(key)}")
        for difference, pin in pins:
            lines.append(f"  capacitance {difference:+.4f}  {pin}")

    before_lef = read_text(os.path.join(arguments.before, f"{TOP}.lef")).splitlines()
    after_lef = read_text(os.path.join(arguments.after, f"{TOP}.lef")).splitlines()
    if before_lef == after_lef:
        lines.append(f"\n{TOP}.lef: the same in both releases ({len(before_lef)} lines)")
    else:
        removed = sorted(set(before_lef) - set(after_lef))
        added = sorted(set(after_lef) - set(before_lef))
        lines.append(f"\n{TOP}.lef: {len(removed)} lines only in the earlier release, {len(added)} only in the later")
        lines += [f"  - {line.strip()}" for line in removed[:20]] + [f"  + {line.strip()}" for line in added[:20]]

    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
