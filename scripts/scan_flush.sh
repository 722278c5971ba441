#!/bin/sh
# Scan shift simulation of a gate-level netlist under Verilator.
# Usage: scripts/scan_flush.sh [netlist] [output folder], by default build/flow/final.v and build/flow/scan_flush.
# SLOW_LIB_FILES must be set as flow/settings.mk sets it, which make scan-flush does.
cd "$(dirname "$0")/.." || exit 1

netlist=${1:-build/flow/final.v}
out=${2:-build/flow/scan_flush}
jobs=${SCAN_FLUSH_JOBS:-3}

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

if [ ! -s "$netlist" ]; then
  fail "no netlist at $netlist"
fi
libs=""
for lib in $SLOW_LIB_FILES; do
  case $(basename "$lib") in
    asap7sc7p5t_*) libs="$libs $lib" ;;
  esac
done
if [ -z "$libs" ]; then
  fail "SLOW_LIB_FILES names no standard-cell library"
fi
for lib in $libs; do
  [ -s "$lib" ] || fail "no library at $lib"
done
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

rm -rf "$out"
mkdir -p "$out/models" || exit 1

# cell models from the libraries
script=""
for lib in $libs; do
  script="$script read_liberty -ignore_miss_func $lib;"
done
if ! yosys -q -l "$out/models/yosys.log" -p "$script write_verilog -noattr $out/models/cells.v" > /dev/null; then
  tail -5 "$out/models/yosys.log"
  fail "the cell models could not be made"
fi

# read_liberty skips the clock gates, whose function is a statetable, so each gate is given a latch
# model here that takes the enable while CLK is low.
for lib in $libs; do
  gzip -cdf "$lib"
done | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u > "$out/models/clock_gates.txt"
[ -s "$out/models/clock_gates.txt" ] || fail "no clock gate in the libraries"
while read -r cell; do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done < "$out/models/clock_gates.txt" > "$out/models/clock_gates.v"

# chains from the netlist
python3 scripts/scan_chains.py "$netlist" --models "$out/models/cells.v" "$out/models/clock_gates.v" \
  macros/fakeregfile_64x64.sv --include "$out/scan_chains.svh" --physical "$out/models/physical.v" \
  ${SCAN_CHAINS:+--chains $SCAN_CHAINS} > "$out/chains.log" 2>&1
traced=$?
cat "$out/chains.log"
if [ ! -s "$out/scan_chains.svh" ]; then
  fail "the chains could not be read from $netlist"
fi

# build
if ! verilator --binary --timing -j "$jobs" --threads 1 --x-initial unique --x-assign unique \
     -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scan_flush_tb -Mdir "$out/obj" -o scan_flush \
     -I"$out" tb/scan_flush_tb.sv macros/fakeregfile_64x64.sv "$out/models/cells.v" "$out/models/clock_gates.v" \
     "$out/models/physical.v" "$netlist" > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  fail "the netlist does not build under Verilator"
fi

# flush from a random state
timeout 600 "$out/obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+7 > "$out/scan_flush.log" 2>&1
status=$?
cat "$out/scan_flush.log"

if [ "$status" -ne 0 ]; then
  fail "the simulation ended with status $status"
fi
if [ "$traced" -ne 0 ]; then
  fail "the chains of $netlist have structural faults, listed above"
fi
if grep -q "SCAN FLUSH FAIL" "$out/scan_flush.log" || ! grep -q "^SCAN FLUSH PASS" "$out/scan_flush.log"; then
  exit 1
fi
