#!/bin/sh
# usage: scripts/scan_shift.sh NETLIST_OR_DATABASE BUILD_FOLDER [FAULT]
# FAULT (swap, scan_enable or first_stage_enable) runs the check on a copy of the netlist with that fault
# exit 1 when a chain does not deliver, 2 when the simulation cannot be built
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 2 ] || { echo "usage: $0 NETLIST_OR_DATABASE BUILD_FOLDER [FAULT]"; exit 2; }
input=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
mkdir -p "$2" || exit 2
build=$(cd "$2" && pwd)
fault=$3
[ -f "$input" ] || { echo "scan_shift: $input does not exist"; exit 2; }
start=$(date +%s)

# netlist
case "$input" in
  *.odb)
    SCAN_DATABASE="$input" SCAN_NETLIST="$build/netlist.v" \
      openroad -exit -no_init -no_splash "$root/tests/scan/write_netlist.tcl" > "$build/netlist.log" 2>&1 || exit 2
    netlist=$build/netlist.v ;;
  *)
    netlist=$input ;;
esac
if [ -n "$fault" ]; then
  python3 -B "$root/tests/scan/fault_netlist.py" "$netlist" "$build/fault.v" "$fault" || exit 2
  netlist=$build/fault.v
fi

# slow-corner liberty of the standard cells, for the cell functions
libs=$(printf '%s' 'source flow/kit.tcl; foreach lib [corner_libs SS] {puts $lib}' | (cd "$root" && tclsh) | grep -v '/fake') || exit 2

# chains traced from scan_out to scan_in; a broken chain still gets simulated
python3 "$root/tests/scan/trace_chains.py" "$netlist" $libs --plusargs "$build/chains.plusargs" \
  --report "$build/chains.txt" --simulation "$build/simulation.v"
traced=$?
[ $traced -le 1 ] || exit 2

# cell models
TMPDIR=/tmp yosys -q -p "$(for lib in $libs; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) write_verilog -noattr $build/cells.v" \
  > "$build/yosys.log" 2>&1 || { cat "$build/yosys.log"; exit 2; }
python3 "$root/tests/scan/cell_models.py" "$build/simulation.v" $libs > "$build/gates.sv" || exit 2

# simulation
rm -rf "$build/obj"
verilator --binary --timing -j 4 --top-module scan_shift_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique -Mdir "$build/obj" "$build/cells.v" "$build/gates.sv" "$root"/macros/*.v "$build/simulation.v" \
  "$root/tests/scan/scan_shift_tb.sv" > "$build/verilator.log" 2>&1 || { tail -n 20 "$build/verilator.log"; exit 2; }
"$build/obj/Vscan_shift_tb" $(cat "$build/chains.plusargs") +verilator+rand+reset+2 +verilator+seed+1 \
  > "$build/run.log" 2>&1
grep -v "^- " "$build/run.log"
echo "scan_shift: $(( $(date +%s) - start )) s"
grep -q "^[0-9]* chains passed, [0-9]* failed$" "$build/run.log" || exit 2
grep -q "^[0-9]* chains passed, 0 failed$" "$build/run.log" && [ $traced -eq 0 ] || exit 1
