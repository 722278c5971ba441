#!/bin/sh
# throughput of steady write streams beyond the bench's windows: builds a copy of the testbench with the tasks of
# sweep.svh and runs it with four seeds, then prints the worst window of each stream
cd "$(dirname "$0")/../.." || exit 1
out=build/stream_sweep
mkdir -p $out
python3 - "$out" <<'PY' || exit 1
import sys
text = open('tb/wmu_tb.sv').read()
tasks = open('scripts/stream_sweep/sweep.svh').read()
anchor = '  // sustained workload: figures and activity for power'
item = '      "hot_line":     tests = \'{TEST_HOT_LINE};'
for needed in (anchor, item):
    if text.count(needed) != 1:
        sys.exit('tb/wmu_tb.sv has no single line "%s"' % needed.strip())
text = text.replace(anchor, tasks + '\n' + anchor)
text = text.replace(item, item + '\n      "stream_sweep": test_stream_sweep();')
open(sys.argv[1] + '/wmu_tb.sv', 'w').write(text)
PY
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir $out/obj --cc --main --exe --prefix Vsweep --top-module wmu_tb -o sweep --x-initial unique \
  --x-assign unique -Imodel -Itb -Irtl scripts/stream_sweep/clock_gate.sv macros/fakeregfile_64x64.sv $files model/wmu_model.sv $out/wmu_tb.sv \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
make -s -C $out/obj -f Vsweep.mk -j 4 OPT_FAST=-O1 > $out/make.log 2>&1 || { tail -20 $out/make.log; exit 1; }
for seed in 1 2 3 4; do
  $out/obj/sweep +verilator+seed+$seed +seed=$seed +test=stream_sweep > $out/seed_$seed.log 2>&1 &
done
wait
python3 scripts/stream_sweep/summary.py $out/seed_1.log $out/seed_2.log $out/seed_3.log $out/seed_4.log
