#!/bin/sh
# Four-state reset check of the RTL under Icarus Verilog.
# Usage: scripts/reset_x.sh [rtl folder] [output folder], by default rtl and build/tb/reset_x
cd "$(dirname "$0")/.." || exit 1

rtl_folder=${1:-rtl}
out=${2:-build/tb/reset_x}
mkdir -p "$out" || exit 1
rm -f "$out/reset_x.vvp" "$out/reset_x.log"

if ! files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "RESET X FAIL: no RTL file list in design.json"
  exit 1
fi
sources=""
for file in $files; do
  sources="$sources $rtl_folder/$(basename "$file")"
done

# icarus reports every constant part-select in an always_comb as unsupported, which is harmless here
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $sources macros/fakeregfile_64x64.sv tb/reset_x_tb.sv \
     2> "$out/iverilog.log"; then
  grep -v "sorry: constant selects" "$out/iverilog.log"
  echo "RESET X FAIL: the RTL does not build under Icarus Verilog"
  exit 1
fi

vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1
status=$?
cat "$out/reset_x.log"

# a crash, a missing verdict or any failure line fails the check
if [ "$status" -ne 0 ]; then
  echo "RESET X FAIL: the simulation ended with status $status"
  exit 1
fi
if grep -q "RESET X FAIL" "$out/reset_x.log" || ! grep -q "^RESET X PASS" "$out/reset_x.log"; then
  exit 1
fi
