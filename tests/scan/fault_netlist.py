#!/usr/bin/env python3
# usage: fault_netlist.py NETLIST OUT FAULT
# deliberate test bug in a copy of the netlist, 700 stages into a chain:
#   swap         the scan inputs of a flop of chain 2 and a flop of chain 5 are exchanged
#   scan_enable  one flop of chain 6 has its scan enable tied low, so it takes its functional input
#   first_stage_enable  a first synchronizer stage of the link takes SE from test_mode, which shifts
#                as well but breaks the argument for the shift-mode hold waiver on its D pin
import re
import sys

from trace_chains import FIRST_STAGE, parse_netlist, read_text

DEPTH = 700

netlist_path, out_path, fault = sys.argv[1:4]
_, _, instances, _ = parse_netlist(netlist_path)

# walk a chain forward: from a flop's QN through buffers and latches to the one scan input that it reaches
scan_inputs = {}
passes = {}
for name, (cell, pins) in instances.items():
    if "SI" in pins and "QN" in pins:
        scan_inputs.setdefault(pins["SI"], []).append(name)
    elif re.match(r"(BUF|HB)", cell) and "A" in pins:
        passes.setdefault(pins["A"], []).append(pins.get("Y"))
    elif cell.startswith("DLL") and "D" in pins:
        passes.setdefault(pins["D"], []).append(pins.get("Q"))


def flop_at(chain, depth):
    net = f"scan_in[{chain}]"
    for _ in range(depth):
        reached = []
        waiting = [net]
        while waiting:
            current = waiting.pop()
            reached += scan_inputs.get(current, [])
            waiting += [following for following in passes.get(current, []) if following]
        if len(reached) != 1:
            sys.exit(f"fault_netlist: chain {chain} cannot be followed past {net}")
        flop = reached[0]
        net = instances[flop][1]["QN"]
    return flop


def set_pin(text, name, pin, net):
    cell = instances[name][0]
    start = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda found: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def pin_net(name, pin):
    net = instances[name][1][pin]
    return net + " " if net.startswith("\\") else net


text = read_text(netlist_path)
if fault == "swap":
    first = flop_at(2, DEPTH)
    second = flop_at(5, DEPTH)
    first_net = pin_net(first, "SI")
    second_net = pin_net(second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    print(f"fault_netlist: scan inputs of {first} (chain 2) and {second} (chain 5) exchanged")
elif fault == "scan_enable":
    flop = flop_at(6, DEPTH)
    text = set_pin(text, flop, "SE", "1'b0")
    print(f"fault_netlist: scan enable of {flop} (chain 6) tied low")
elif fault == "first_stage_enable":
    flop = sorted(name for name in instances if FIRST_STAGE.match(name))[0]
    text = set_pin(text, flop, "SE", "test_mode")
    print(f"fault_netlist: scan enable of {flop} taken from test_mode")
else:
    sys.exit(f"fault_netlist: unknown fault {fault}")

with open(out_path, "w") as handle:
    handle.write(text)
