# Paihia-WMU

Paihia-WMU is the partial-write merge unit of one L2 slice of a data-center GPU. It takes L1 write-backs from the
crossbar as masked 32-byte sector writes, one per cycle, collects partial sectors in a line buffer of 64 lines,
completes them with SEC-DED corrected fill data from DRAM or read data from the L2 bank, regenerates the (72,64) Hsiao
check bits and writes the merged sectors to the slice's 288-bit data-bank port. It is implemented flat in ASAP7 with
18 `fakeregfile_64x64` register files, in three levels: A0 (`wmu`) at 1.125 GHz, stepping B0 (`wmu_b0`), a hold and
transition ECO on A0's routed database, and the 1.2 GHz grade (`wmu_1200`), the same frozen RTL in A0's outline and
pins.

![Routed wmu: the two rows of register files (green), the cell area (tinted), wires on M6 and M7 and the M9 straps](runs/routed.png)

| Release | Commit | Figures | Run | Levels |
|---|---|---|---|---|
| 1.0 | `06a52b7` | `b4e2fbe` | 23 | A0 and B0 signed off |
| 1.1 | `4fc355d` | `a8e7c01` | 24 | B0 rebuilt on copies of the clock tree's rules |
| 1.2 | `0fe25ec` | `9488f46` | 33 | the 1.2 GHz grade added |
| next | not yet made | | | the drain and direct path repaired (run 40), all three levels laid out again |

## Targets and results

Sign-off's figures unless marked. Figures that rest on the register files' typical-only view are estimates. B0 and the
grade are judged with 10 ps of hold uncertainty and 70 ps of maximum transition, and the grade at 833.3 ps with port
budgets scaled by 15/16. The three layout columns are of the RTL frozen at `b3de2c5`. The RTL repaired since (run 40)
has not yet been laid out through sign-off, so only the throughput row is of the current RTL.

| Target | Specification | A0, run 24 | B0, run 36 | Grade, run 38 |
|---|---|---|---|---|
| Setup at SS / TT / FF | slack >= 0 at 888.9 ps (grade 833.3 ps) | +5.7 / +115.0 / +170.3 ps | +3.9 / +114.0 / +170.0 ps | +10.3 / +110.7 / +156.6 ps |
| Hold at SS / TT / FF, both modes | slack >= 0; B0 and grade at least 6 ps (own check) | +16.4 / +7.4 / +2.6 ps | +24.6 / +14.1 / +8.0 ps | +26.4 / +14.5 / +7.9 ps |
| Max transition | 90 ps (B0, grade 70 ps), clock nets included | 89.97 ps | 66.5 ps | 65.8 ps |
| Insertion, skew at SS (own check) | 350 ps, 80 ps | 319.1, 56.3 ps | 318.5, 55.9 ps | 325.4, 49.1 ps |
| Hold buffers (own check) | under 10% of cell area | 4.98% | 5.61% | 7.60% |
| SLVT share (own check) | at most 25% of cells | 8.93% | 8.76% | 10.64% |
| Utilization (own check) | 54% in a 1.5:1 outline | 53.7% of 208.98 x 139.32 um | 54.5%, A0's outline (not met) | 56.6%, A0's outline (not met, pending) |
| Static IR drop | 2% per rail | 1.20% | 1.20% | 1.26% |
| ECO (own check) | at most 2% moved; outline, pins, macros, tree frozen | n/a | 2,547 added, 101 resized, 45 moved (0.06%); pass | n/a |
| DRC, LVS, routing, equivalence, frozen | clean | pass | pass | pass |
| Throughput (bench, slowest workload window), fill to L2 | 1,000 sectors in and out per 1,000 cycles; 7 cycles | 1,000, 1,000; 4 cycles with `87400be` (run 40); 669, 673 with `b3de2c5` (not met) | same | same |

## Status

Closed: the specification, protocol models, testbench and reference model, the flow to GDS, releases 1.0 to 1.2, and
the hand-off views of the three levels for the RTL frozen at `b3de2c5`. B0 and the grade keep at least 6 ps of hold in
both modes at every corner for flat timing at the top (runs 36 and 38).

The RTL was changed after its freeze for three defects that the testbench found (run 40, review rows R30 to R32): a
line written in every cycle kept the front of the age queue, a full directory took one write in two cycles, and a
direct write waited for an empty merge register. The bench passes whole on `87400be`, mutants and coverage included,
and the repaired drain and direct path was reviewed as an architecture change (rows R33 to R39).

Open:

- Run 46 (`make signoff` from a fresh clone of `fd85de0`, with the repair stage of `fbb6007`) laid out the repaired
  RTL. A0 gives SIGNOFF PASS: setup +2.9 / +116.2 / +164.3 ps and hold +16.1 / +8.2 / +3.4 ps at SS / TT / FF, worst
  transition 86.8 ps, IR 1.25%, insertion 313.9 ps and skew 52.7 ps at SS, hold buffers 4.23%, SLVT 9.88%, and its
  utilization is 58.3% in the frozen outline (not met, pending `utilization-wmu`). B0 fails sign-off on one pin at
  70.21 ps against 70 ps (pending), with setup +2.5 ps and hold +8.0 ps at FF, and 59.1% utilization (pending). The
  grade was stopped after global route at -40.7 ps of setup at SS, on the age compare and drain choice into the
  line states. The table above is still of the frozen RTL; run 46's record has the new figures.
- One mutant of the draw (`'w2_write & w2_full'` stuck at 0 in `u_line_dir`, a full-mask write that does not set
  its sector's complete flag) survives the locked bench, within the mutants check's bar. The extra bench
  `tests/wmu_complete_flag_tb.sv` catches it, but an extra bench does not count at a release (run 44).
- Throughput limits of the repaired RTL (specification, Limits): a stall the first time the directory fills, an idle
  `l2_wr` cycle now and then in mixed streams, and a queued direct write that waits behind a steady stream of beats
  (rows R33 and R34).
- Utilization in A0's frozen outline: the grade 56.6% (pending `utilization-wmu_1200`), B0 54.5% (pending
  `utilization-wmu_b0`), both for the frozen RTL.
- A0 keeps +2.6 ps of hold at FF; a top must time it flat at FF. A0's worst transition is 89.97 ps against 90.
- B0 needed all three repair rounds in run 36. The detailed router can drop a net's wire without a marker, which the
  repair stage routes again (cause not traced). The grade's setup rests on extracted wires, 28.6 ps better than global
  routing.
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
link to a cache folder. `.ci/run` passed its six steps in 979 s in a fresh clone of `f46030c` with an empty `HOME`,
beside run 47's B0 repair stage, against an aim of 20 minutes.

## Tools

`signoff`, the installed sign-off command, is required and is the project's sign-off. The flow uses
OpenROAD-flow-scripts through synthesis (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and KLayout as installed. `make model` needs rumur (Debian package `rumur`).
