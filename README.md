# Paihia-WMU

Paihia-WMU is the partial-write merge unit of one L2 slice of a data-center GPU. It takes L1 write-backs from the
crossbar as masked 32-byte sector writes, one per cycle, collects partial sectors in a line buffer of 64 lines,
completes them with SEC-DED corrected fill data from DRAM or read data from the L2 bank, regenerates the (72,64) Hsiao
check bits and writes the merged sectors to the slice's 288-bit data-bank port. It is implemented flat in ASAP7 with
18 `fakeregfile_64x64` register files, in three levels: A0 (`wmu`) at 1.125 GHz, stepping B0 (`wmu_b0`), a hold and
transition ECO on A0's routed database, and the 1.2 GHz grade (`wmu_1200`), the same RTL in A0's outline and pins.

![Routed wmu of run 51: the two rows of register files (green), the cell area (tinted), wires on M6 and M7 and the M9 straps](runs/51_routed.png)

| Release | Commit | Figures | Run | Levels |
|---|---|---|---|---|
| 1.0 | `06a52b7` | `b4e2fbe` | 23 | A0 and B0 signed off |
| 1.1 | `4fc355d` | `a8e7c01` | 24 | B0 rebuilt on copies of the clock tree's rules |
| 1.2 | `0fe25ec` | `9488f46` | 33 | the 1.2 GHz grade added |
| next | not yet made | | | the drain and direct path repaired (run 40), all three levels laid out again |

## Targets and results

Sign-off's figures unless marked. Figures that rest on the register files' typical-only view are estimates. B0 and the
grade are judged with 10 ps of hold uncertainty and 70 ps of maximum transition, and the grade at 833.3 ps with port
budgets scaled by 15/16. The A0 column is of the RTL in this checkout (run 51). The B0 and grade columns are of the RTL
before the drain was decided from registers (`95dbdf3`), because neither level of this RTL has been built. No level is
signed off: A0 passes sign-off but misses the utilization target of the project's own floorplan check, B0 is of the
earlier RTL and misses it too, and the grade's repair stage ended 31.4 ps short of the period, with sign-off not run
on it, so its column gives the stage's own timing and the project's own checks.

| Target | Specification | A0, run 51 | B0, run 48 | Grade, run 47 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | not run |
| Setup at SS / TT / FF | slack >= 0 at 888.9 ps (grade 833.3 ps) | +4.8 / +124.5 / +164.7 ps | +0.7 / +115.9 / +163.9 ps | -31.4 ps at SS, +160.7 ps at FF (not met, pending) |
| Hold at SS / TT / FF, both modes | slack >= 0; B0 and grade at least 6 ps (own check) | +10.6 / +7.0 / +3.2 ps | +21.6 / +12.6 / +8.0 ps | +25.6 ps at SS, +7.7 ps at FF |
| Max transition | 90 ps (B0, grade 70 ps), clock nets included | 85.3 ps | 67.4 ps | no pin over 70 ps |
| Insertion, skew at SS (own check) | 350 ps, 80 ps | 314.1, 54.8 ps | 313.5, 52.4 ps | 339.1, 56.8 ps |
| Hold buffers (own check) | under 10% of cell area | 1.40% | 4.75% | 7.48% |
| SLVT share (own check) | at most 25% of cells | 7.66% | 9.70% | 14.79% |
| Utilization (own check) | 54% in a 1.5:1 outline | 57.4% of 208.98 x 139.32 um (not met, pending) | 59.1% (not met, pending) | 62.7% (not met, pending) |
| Static IR drop | 2% per rail | 1.24% VDD, 1.16% VSS | 1.23% VDD, 1.31% VSS | not run |
| ECO (own check) | at most 2% moved; outline, pins, macros, tree frozen | n/a | 2,852 added, 118 resized, 56 moved (0.06%); pass | n/a |
| DRC, LVS, routing, equivalence, frozen | clean | pass | pass | not run |
| Throughput (bench, slowest workload window), fill to L2 | 1,000 sectors in and out per 1,000 cycles; 7 cycles | 1,000, 1,000 in every window; 4 cycles | same figures (RTL of `95dbdf3`) | as B0 |

## Status

Closed: the specification, protocol models, testbench and reference model, the flow to GDS, releases 1.0 to 1.2 of the
RTL frozen at `b3de2c5`, and their hand-off views.

The RTL was changed after its freeze for three defects that the testbench found (run 40, review rows R30 to R32): a
line written in every cycle kept the front of the age queue, a full directory took one write in two cycles, and a
direct write waited for an empty merge register. The locked bench passes whole on the changed RTL, mutants and
coverage included, and the changed drain and direct path was reviewed as an architecture change (rows R33 to R39).
A0 of the changed RTL passed sign-off in run 46 and B0 in run 48, on run 46's A0 databases. Their hand-off views
(`make views`, `make views-b0`) were written from those databases. The next release is not yet made, and no single
`make signoff` from a clean checkout has yet built all three levels of the changed RTL.

The RTL in this checkout decides the drain from registers (run 49, from `f91031a`), with the same cycles at every port
in the bench's runs. Its A0 (run 51) passes sign-off with 57.4% utilization, against 58.5% in run 50, and is not
signed off, because it misses the utilization target. Its B0 and its grade have not been built, so no layout of this
RTL is signed off at any level. Three changes of the flow came with run 51: the tree stage legalizes the clock gate
clones before the tree is built, because the tree builder kept one gate sink for each location and left a clone of
run 50 without a clock; the scan chains follow the clock groups of the tree, which took the hold buffers of the
tree stage from 568.5 to 311.9 um2; and the placement buffers are sized to their loads, a gain that the global route
stage's slew repair mostly gave back (run record "Run 51").

Open:

- The 1.2 GHz grade of the changed RTL misses the period. Run 47's repair stage ends at -31.4 ps of setup at SS (TNS
  -3.54 ns) on paths from `drain_line` and `front_stamp_q` through the age compare and the drain choice, after
  padding removal at the tree and the threshold-voltage plan (pending `wmu_1200:slack:setup/func/SS`). Sign-off, the
  hold floor check and the views were not run on it. It is the first attempt on the changed RTL; the tree's padding
  and the line directory's placement are the physical means left, and a next RTL revision would time the front
  line's age a cycle ahead.
- Utilization in A0's frozen outline is not met: A0 57.4% (run 51), B0 59.1% and the grade 62.7% (runs 48 and 47, RTL
  of `95dbdf3`; pending rows), because the changed RTL has more cells and the outline and pins are kept for the slice.
  The RTL changed after the freeze adds 1,059 registers (the direct queue, the complete flags and the job queue) and
  about 1,050 um2 of cells in a synthesis of each unit alone, and A0's routed cells are 11,833.0 um2 against 10,801 um2 for the frozen RTL
  (run 24). A ring in place of the age queue's moving slots, with the same port trace, saved 209 um2 at placement but
  gave it back in clock gate clones and hold buffers after the tree (run 51), so the RTL was not changed.
- Four mutants of the draw survive the locked bench alone, 26 of 30 caught, which is the mutants check's bar: a
  full-mask write that does not set its sector's complete flag (`'w2_write & w2_full'` stuck at 0 in `u_line_dir`,
  run 44), and three that change the drain decided a cycle ahead in a one-cycle window (a new timeout a cycle late,
  a read flag not set for a partial write landing just before its line's drain, a write landing on a waiting
  complete sector read as buffered; run 49). The extra benches `tests/wmu_complete_flag_tb.sv` and
  `tests/wmu_drain_timing_tb.sv` catch all four, but an extra bench does not count at a release. The extra bench
  `tests/wmu_return_order_tb.sv` checks that beats waiting on both return ports reach `l2_wr` in arrival order,
  because a one-line fault outside the draw that makes F1 take the later of two such beats passes the locked bench
  alone.
- Throughput limits of the changed RTL (specification, Limits): a stall the first time the directory fills, an idle
  `l2_wr` cycle now and then in mixed streams, and a queued direct write that waits behind a steady stream of beats
  (rows R33 and R34).
- A0 keeps +3.2 ps of hold at FF (run 51); a top must time it flat at FF. B0 keeps +0.7 ps of setup at SS (run 48).
- The detailed router can drop a net's wire without a marker, which the repair stage routes again (cause not traced).
  Setup repair can stop on RSZ-0074 on a net rerouted in an earlier round, and is then repeated without rebuffering
  (cause not traced).
- `make check-hold` reads sign-off's SPEF and Liberty copies from its output folder, so it runs after sign-off.

Run records, the run table and CI's times are in `runs/`.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage by `signoff`, the four-state reset simulation, and the flow through global placement with its checks and `signoff run --early` for A0 and the grade |
| `make gds` | A0 from the checkout to GDS in `build/flow`; `make place` stops after placement |
| `make b0` | B0 from A0's `build/flow/final.odb` in `build/b0` |
| `make grade-TARGET` | TARGET for the grade in `build/wmu_1200` (`grade-gds`, `grade-views`, `grade-signoff-level`) |
| `make signoff` | the three levels to GDS, `signoff run` on each and the own checks (`check-routed`, `check-hold`, `check-eco`, `scan-flush`, `reset-x`); hours, outside CI |
| `make views`, `make views-b0` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), read back |
| `make model`, `make bench` | the Murphi models (outside CI), the testbench through `signoff` |
| `make stream-sweep` | steady write streams beyond the bench's windows, four seeds (outside CI) |

Each flow stage writes its own database and is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder. `.ci/run` passed its six steps in 1,486 s in a fresh clone of `bd360d7` with an empty
`HOME`, over the aim of 20 minutes: the two flows' global placement took 812 s and 881 s side by side.

## Tools

`signoff`, the installed sign-off command, is required and is the project's sign-off. The flow uses
OpenROAD-flow-scripts through synthesis (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and KLayout as installed. `make model` needs rumur (Debian package `rumur`).
