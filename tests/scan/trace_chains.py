#!/usr/bin/env python3
# usage: trace_chains.py NETLIST LIBERTY... --plusargs FILE --report FILE --simulation FILE
# exit 1 when a chain is broken or a scan flop lies on no chain; the plusargs are written either way

import argparse
import gzip
import re
import sys

# the link's first synchronizer stages, whose D pins the shift constraints leave without a hold check
FIRST_STAGE = re.compile(r"\\?u_link\..*sync_stage1")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty
def parse_liberty(paths, wanted):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        depth = 0
        cell = None
        pin = None
        state = None
        for line in read_text(path).splitlines():
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                if depth == 1 and kind == "cell":
                    cell = {"pins": {}, "ff": None, "latch": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif depth == 2 and cell is not None and kind == "pin":
                    pin = cell["pins"].setdefault(name, {})
                elif depth == 2 and cell is not None and kind in ("ff", "latch"):
                    state = {"vars": [part.strip() for part in name.split(",")]}
                    cell[kind] = state
            elif cell is not None and depth == 3:
                found = attribute.match(line)
                if found and pin is not None:
                    pin[found.group(1)] = found.group(2).strip()
                elif found and state is not None:
                    state[found.group(1)] = found.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
                state = None
            if depth <= 1:
                cell = None
    return cells


# liberty boolean functions: ! and ' for not, ^ for xor, * & or a space for and, + | for or
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function}")
    return result


def inputs_of(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


# how a cell passes one input to one output: (input pin, inverts, kind) or None
def scan_stage(cell, output):
    function = cell["pins"][output].get("function")
    if function is None:
        return None
    inputs = inputs_of(cell)
    sequential = cell["ff"] or cell["latch"]
    if sequential:
        names = sequential["vars"]
        if function not in names:
            return None
        output_inverts = function == names[1]
        if cell["ff"]:
            if "SI" not in inputs or "SE" not in inputs:
                return None
            next_state = cell["ff"]["next_state"]
            seen = set()
            for data in (False, True):
                for scan_in in (False, True):
                    values = {pin: False for pin in inputs}
                    values.update({"SE": True, "D": data, "SI": scan_in})
                    seen.add((scan_in, evaluate(next_state, values)))
            if seen == {(False, False), (True, True)}:
                return "SI", output_inverts, "flop"
            if seen == {(False, True), (True, False)}:
                return "SI", not output_inverts, "flop"
            return None
        data_in = cell["latch"].get("data_in")
        if data_in in inputs:
            return data_in, output_inverts, "latch"
        return None
    if len(inputs) != 1:
        return None
    values = {inputs[0]: False}
    low = evaluate(function, values)
    values[inputs[0]] = True
    high = evaluate(function, values)
    if low == high:
        return None
    return inputs[0], low, "buffer"


# netlist
def parse_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        raise ValueError("no module in the netlist")
    body = module.group(3)
    ports = {}
    instances = {}
    aliases = {}
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    connection = re.compile(r"\.(\w+)\s*\(\s*(" + identifier + r"(?:\s*\[\d+\])?)?\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            if direction == "wire":
                continue
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            # a plain alias, as write_verilog gives a port joined to an internal net
            alias = re.fullmatch(r"assign\s+(" + identifier + r"(?:\s*\[\d+\])?)\s*=\s*(" + identifier + r"(?:\s*\[\d+\])?)",
                                 statement, re.S)
            if alias is None:
                raise ValueError(f"assign statements other than aliases are not read: {statement[:80]}")
            aliases[alias.group(1).replace(" ", "")] = alias.group(2).replace(" ", "")
            continue
        instance = re.match(r"(" + identifier + r")\s+(" + identifier + r")\s*\((.*)\)$", statement, re.S)
        if instance is None:
            raise ValueError(f"cannot read statement: {statement[:80]}")
        cell, name, pins = instance.groups()
        instances[name] = (cell, {pin: net.replace(" ", "") if net else None
                                  for pin, net in connection.findall(pins)})
    return module.group(1), ports, instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--simulation", required=True)
    arguments = parser.parse_args()

    top, ports, instances, aliases = parse_netlist(arguments.netlist)
    cells = parse_liberty(arguments.liberty, {cell for cell, _ in instances.values()})

    # driver of every net
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None or cell not in cells or pin not in cells[cell]["pins"]:
                continue
            if cells[cell]["pins"][pin].get("direction") == "output":
                if net in drivers:
                    print(f"trace_chains: net {net} has two drivers")
                    return 2
                drivers[net] = ("instance", name, pin)

    def driver_of(net):
        while net is not None and net not in drivers and net in aliases:
            net = aliases[net]
        return drivers.get(net)

    scan_flops = {name for name, (cell, pins) in instances.items()
                  if cell in cells and cells[cell]["ff"] and "SI" in pins}
    other_flops = sum(1 for cell, _ in instances.values() if cell in cells and cells[cell]["ff"]) - len(scan_flops)
    chain_count = sum(1 for name in ports if re.fullmatch(r"scan_out\[\d+\]", name))

    failures = []
    results = []
    on_chain = {}
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        length = 0
        inverts = False
        inverting = 0
        latches = []
        buffers = 0
        visited = set()
        problem = None
        while True:
            driver = driver_of(net)
            if driver is None:
                problem = f"net {net} has no driver"
                break
            kind, name, pin = driver
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    problem = f"reaches input port {name}"
                break
            if name in visited:
                problem = f"loops at {name}"
                break
            visited.add(name)
            cell, pins = instances[name]
            stage = scan_stage(cells[cell], pin)
            if stage is None:
                problem = f"passes through {cell} {name}"
                break
            scan_pin, stage_inverts, stage_kind = stage
            inverts ^= stage_inverts
            inverting += int(stage_inverts)
            if stage_kind == "flop":
                length += 1
                if name in on_chain:
                    problem = f"shares {name} with chain {on_chain[name]}"
                    break
                on_chain[name] = chain
            elif stage_kind == "latch":
                latches.append(name)
            else:
                buffers += 1
            net = pins.get(scan_pin)
            if net is None:
                problem = f"{name}/{scan_pin} is unconnected"
                break
        if problem:
            failures.append(f"chain {chain} {problem}")
        results.append((chain, length, inverting, inverts, len(latches), buffers, problem))

    # a net named like an instance is illegal in Verilog, and the flow's finish stage renames any such
    # net, so one left in the netlist is a fault of the netlist that the check reports
    nets = {net for _, pins in instances.values() for net in pins.values() if net}
    clashes = sorted(nets & set(instances))
    if clashes:
        failures.append(f"{len(clashes)} nets named like an instance, such as {clashes[0]}")
    with open(arguments.simulation, "w") as handle:
        handle.write(read_text(arguments.netlist))

    # In shift the constraints waive hold to the D pins of the link's first synchronizer stages, on the
    # ground that these flops load SI while scan_en is 1. For every flop on a chain, scan_stage() has shown
    # from Liberty that SE at 1 makes the next state independent of D; here each first stage must lie on a
    # chain and take SE from scan_en through buffers and an even number of inversions.
    first_stages = sorted(name for name, (cell, _) in instances.items()
                          if cell in cells and cells[cell]["ff"] and FIRST_STAGE.match(name))
    unproved = []
    for name in first_stages:
        if name not in on_chain:
            unproved.append(name)
            continue
        net = instances[name][1].get("SE")
        inverted = False
        reached = None
        for _ in range(64):
            driver = driver_of(net)
            if driver is None:
                break
            kind, source, pin = driver
            if kind == "port":
                reached = source
                break
            stage = scan_stage(cells[instances[source][0]], pin)
            if stage is None or stage[2] != "buffer":
                break
            inverted ^= stage[1]
            net = instances[source][1].get(stage[0])
        if reached != "scan_en" or inverted:
            unproved.append(name)
    if not first_stages:
        failures.append("no first synchronizer stage of the link found")
    if unproved:
        failures.append(f"{len(unproved)} of {len(first_stages)} first synchronizer stages do not take SE "
                        f"from scan_en, such as {unproved[0]}")

    missing = len(scan_flops) - len(on_chain)
    if missing:
        failures.append(f"{missing} of {len(scan_flops)} scan flops lie on no chain")

    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={chain_count}\n")
        for chain, length, _, inverts, _, _, _ in results:
            handle.write(f"+chain_{chain}_length={length}\n+chain_{chain}_inverts={int(inverts)}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"{top}: {len(instances)} instances, {len(scan_flops)} scan flops, "
                     f"{other_flops} other flops, {chain_count} chains, {len(clashes)} nets named "
                     f"like an instance, {len(first_stages) - len(unproved)} of {len(first_stages)} first "
                     f"synchronizer stages with SE from scan_en\n")
        handle.write(f"{'chain':<6} {'flops':>6} {'latches':>8} {'buffers':>8} {'inverting':>10} {'inverts':>8}  trace\n")
        for chain, length, inverting, inverts, latches, buffers, problem in results:
            handle.write(f"{chain:<6} {length:>6} {latches:>8} {buffers:>8} {inverting:>10} {int(inverts):>8}  "
                         f"{problem or 'scan_in to scan_out'}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError) as error:
        print(f"trace_chains: cannot read {error}")
        sys.exit(2)
