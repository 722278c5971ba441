#!/bin/sh
# Four-state reset check of the RTL under Icarus Verilog.
# Usage: scripts/reset_x.sh [rtl folder], default rtl/
set -e
cd "$(dirname "$0")/.."

rtl_folder=${1:-rtl}
out=build/tb/reset_x
mkdir -p "$out"
rm -f "$out/reset_x.vvp" "$out/reset_x.log"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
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
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^RESET X PASS" "$out/reset_x.log"
