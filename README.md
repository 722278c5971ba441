# Paihia-WMU

Paihia-WMU is the partial-write merge unit of one L2 slice of a data-center GPU. It takes L1 write-backs from the
crossbar as masked 32-byte sector writes, one per cycle, collects partial sectors in a line buffer of 64 lines, completes
them with SEC-DED corrected fill data from DRAM or read data from the L2 bank, regenerates the (72,64) Hsiao check bits
and writes the merged sectors to the slice's 288-bit data-bank port. Complete sectors skip the fill. The block is
implemented flat as the level `wmu` in ASAP7 at 1.125 GHz (888.9 ps at SS, 0.63 V, 100 C), with 18 `fakeregfile_64x64`
register files. Stepping B0 (`wmu_b0`) is a hold and transition ECO on the routed A0 database.

![Placed wmu, run 15: placement density on the frozen outline, with the two rows of register files](runs/placement.png)

The design is not signed off, and it has not been routed to the end. The RTL is frozen at commit `b3de2c5`, and the
outline was fixed then from the first full pass: a die of 208.98 x 139.32 um (specification, "Floorplan"). The first
full pass, on the RTL before freeze, stopped in detailed routing after three iterations at 4,583 router markers, nine
tenths of them on M2 and M3 (run 14). The frozen RTL is placed on the new outline and taken through the clock tree and
global routing (run 15). There is no GDS and no whole `signoff run` yet.

## Targets and results

Figures come from the run named, on the commit that the run record gives. Slack at placement is at SS with ideal
clocks, 5% OCV and 27 ps of setup uncertainty, before timing repair. Figures that rest on the register files'
typical-only view are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 888.9 ps, slack >= 0 | +5.6 ps after the tree and repair at global route on the frozen RTL and outline, estimated parasitics; WNS -21.5 ps at placement before repair (run 15) | run 15 | open: not routed |
| Hold at SS and FF | slack >= 0 with 5 ps uncertainty | +16.3 ps at SS, +3.4 ps at FF after repair at global route (run 15) | run 15 | open: not routed |
| Scan shift | 10 ns in mode `shift`, every chain flushed | constraints pass `signoff --early`; `make scan-flush` passes all 16 chains of 668 flops on a netlist stitched by the current script | runs 14, 15 | open: not timed on a layout, no final netlist |
| Uncertainty | setup 27 ps, hold 5 ps | in both SDCs, `signoff --early` sdc passes | run 15 | met in the SDC |
| Max transition | 90 ps | 64 pins over after the last repair at global route, worst 106.4 ps at an input of a leaf buffer of the tree; clock pins at most 56.8 ps at SS (run 15) | run 15 | open |
| Port budgets | xbar 480/445, fill 355/400, l2 320/355 ps | in the SDC from the mean clock arrival (`at_mean_arrival`), `--early` passes | run 15 | open: not timed on a routed layout |
| Clock tree | 350 ps insertion, 80 ps skew | 338.2 and 27.3 ps at SS, 263.4 and 26.1 ps at TT, 223.1 and 26.3 ps at FF at global route with the clock gates at the leaves (run 15); the first tree gave 423.3 ps at SS (run 14) | runs 14, 15 | met at global route; not routed |
| Hold buffers | under 10% of cell area | 3.60% at global route (run 15), 4.89% with the first tree (run 14) | runs 14, 15 | met at global route |
| SLVT share | at most 25% of cells | 9.12% at global route (run 15) | run 15 | met at global route |
| Outline | 1.5:1, 54% utilization | 208.98 x 139.32 um die, fixed at RTL freeze from the first full pass's 15,148.8 um² at global route (53.7%); 49.8% at placement and 53.0% at global route on the frozen RTL | runs 14, 15 | fixed; not measured routed |
| Pin edges, layers | xbar west, l2 north, fill east, clock south-west; signals M2 to M7, grid M8 and M9 | `make check-floorplan` passes | run 15 | met at placement |
| Static IR drop | 2% per rail | hand estimate in the specification | | open: no sign-off run |
| Throughput | 1,000 sectors in and out per 1,000 cycles | 1000 and 1000 with full-mask direct writes, and 1000 and 1000 with partial writes over lines of one and of four dirty sectors | bench `workload`, which fails when a partial-write window falls below 1,000 | met (RTL) |
| Fill to L2 | at most 7 cycles | 4 cycles | bench `workload` | met (RTL) |
| Size | about 50,000 cells and 18 macros | 60,336 synthesized, 67,819 placed without taps, 18 macros | run 15 | 36% over the estimate; MISS_ENTRIES at its floor of 24 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; line 32's read flag stuck at 0, the survivor of the run before, is caught by the `complete_sectors` check | `make ci-function` on a clean clone of `79de895` | met |
| Coverage | 90% of lines and branches | 100% of 657 lines, 100% of 190 branches | `make ci-function` on a clean clone of `79de895` | met (RTL) |

## Status

Closed: the specification, interface and review table in `doc/`, with both plan reviews; the Murphi models of the
messages and the pipeline; the full-size RTL of every unit, frozen at `b3de2c5`; the reference model and the
testbench, whose twelve runs pass on the RTL; the constraints of both modes; the outline from the first full pass; the
flow through global routing with its own checks; and the scan flush, which passes on a netlist stitched by the
current script.

Open: detailed routing to the end (the first full pass stopped at 4,583 router markers after three iterations), fill
and the GDS, the scan flush of a final netlist, the whole `signoff run` and `make signoff` on a clean checkout, the B0
ECO and the hand-off views. `signoff/pending` lists every sign-off check that has not passed, with its figure or
reason, and the own checks that have not run on a routed layout.

## Tools

`signoff` (the installed sign-off command) is required: it judges the bench, mutants, constraints and, later, the
layout. The flow uses OpenROAD-flow-scripts through synthesis (in `$FLOW_HOME`) and OpenROAD, Yosys with `read_slang`,
Verilator and Icarus Verilog as installed. `make model` needs rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage by `signoff`, the four-state reset simulation, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, macros, pins, taps, grid, scan replacement, global placement, chain stitching, repair, detailed placement and the timing report, in `build/flow` |
| `make gds` | the clock tree with setup and hold repair, global route with repair and antenna check, detailed route, fill and the GDS |
| `make check-routed` | the own checks on the routed layout: insertion and skew at SS, TT and FF, hold-buffer and SLVT shares, outline |
| `make signoff` | everything from the checkout to GDS, then `signoff run` and the own scripts (`check-routed`, `scan-flush`, `reset-x`); hours, outside CI |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `make scan-flush` | the scan shift simulation of a gate-level netlist, `NETLIST` (by default `build/flow/final.v`), under Verilator |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the testbench through `signoff` |
| `make picture` | the layout picture |

Each flow stage writes its own database and is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | the simulation model of `fakeregfile_64x64` with the pins of its LEF |
| `model/`, `tb/` | the reference model and the testbench |
| `formal/` | the Murphi models and their script |
| `tests/cases/` | directed cases from the protocol models |
| `constraints/` | the SDC of each mode |
| `flow/`, `scripts/` | synthesis settings, the flow's own stages and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |
