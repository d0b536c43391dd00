#!/bin/sh
# usage: tests/regs/run.sh [build folder] [seed]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tests/regs}
seed=${2:-1}

verilator --lint-only -Wall --top-module regs \
  "$root/rtl/regs.sv" "$root/rtl/axil_slave.sv" "$root/rtl/reg_bridge.sv"

# without --output-split-cfuncs 0, Verilator 5.046 splits the long initial process and
# loses the handle of a fork across the pieces, which stops the C++ build
verilator --binary --timing -j 4 -Wno-fatal --output-split-cfuncs 0 --top-module regs_tb -Mdir "$build" -o regs_tb \
  "$root/rtl/reset_sync.sv" "$root/rtl/sync_bit.sv" \
  "$root/rtl/regs.sv" "$root/rtl/axil_slave.sv" "$root/rtl/reg_bridge.sv" \
  "$root/tests/regs/core_target.sv" "$root/tests/regs/regs_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/regs_tb" +verilator+seed+"$seed"
