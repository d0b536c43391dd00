#!/usr/bin/env python3
# usage: cell_models.py NETLIST LIBERTY... > models.sv
# models for the masters that yosys read_liberty leaves out: clock gates, whose Liberty is a
# statetable, and physical-only cells such as taps and fillers
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


netlist = read_text(sys.argv[1])
masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.M))
masters -= {"module", "input", "output", "inout", "wire"}

gate_kind = {}
described = set()
for path in sys.argv[2:]:
    text = read_text(path)
    described.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for cell, kind in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*\"?(\w+)",
                                 text):
        gate_kind[cell] = kind

for master in sorted(masters):
    if master in gate_kind:
        if gate_kind[master] != "latch_posedge_precontrol":
            sys.exit(f"{master}: clock gate of kind {gate_kind[master]} has no model")
        print(f"""module {master} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched <= ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
""")
    elif master not in described:
        connected = re.search(r"^\s*" + master + r"\s+(?:\\\S+|\S+)\s*\(\s*\.", netlist, re.M)
        if connected:
            continue
        print(f"module {master};\nendmodule\n")
