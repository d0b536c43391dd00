#!/bin/sh
# usage: scripts/four_state.sh build_folder [patch]
# exit 1 when an output is unknown, 2 when the simulation cannot be built
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || exit 2
build=$(cd "$1" && pwd)
fault=${2:+$(cd "$(dirname "$2")" && pwd)/$(basename "$2")}

rm -rf "$build/rtl"
cp -r "$root/rtl" "$build/rtl" || exit 2

# Icarus 13 reads neither the unpacked array parameters nor the unpacked function port of
# bank_mac, so the copy gets the same arithmetic written with packed values and expressions
patch -s -p1 -d "$build" < "$root/tests/four_state/bank_mac_icarus.patch" || exit 2
if [ -n "$fault" ]; then
  patch -s -p1 -d "$build" < "$fault" || exit 2
fi

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") || exit 2
cd "$build"
iverilog -g2012 -gsupported-assertions -s four_state_tb -o four_state.vvp $files "$root"/macros/*.v \
  "$root"/tests/frontend/*_ASAP7_75t_R.sv "$root/tests/four_state/four_state_tb.sv" > compile.log 2>&1
status=$?
grep -v "constant selects in always_\* processes" compile.log
[ $status -eq 0 ] || exit 2

vvp -n four_state.vvp > run.log 2>&1
cat run.log
tail -n 1 run.log | grep -q "^[0-9]* passed, [0-9]* failed$" || exit 2
tail -n 1 run.log | grep -q " 0 failed$" || exit 1
