# Paihia-WMU

Paihia-WMU is the partial-write merge unit of one L2 slice of a data-center GPU. It takes L1 write-backs from the
crossbar as masked 32-byte sector writes, one per cycle, collects partial sectors in a line buffer of 64 lines, completes
them with SEC-DED corrected fill data from DRAM or read data from the L2 bank, regenerates the (72,64) Hsiao check bits
and writes the merged sectors to the slice's 288-bit data-bank port. Complete sectors skip the fill. The block is
implemented flat as the level `wmu` in ASAP7 at 1.125 GHz (888.9 ps at SS, 0.63 V, 100 C), with 18 `fakeregfile_64x64`
register files. Stepping B0 (`wmu_b0`) is a hold and transition ECO on the routed A0 database. The 1.2 GHz speed grade
(`wmu_1200`) implements the same frozen RTL at 833.3 ps in A0's outline and pins, with B0's hold uncertainty and
transition limit.

![Routed wmu, runs 21 to 24: the two rows of register files (green), the cell area (tinted), wires on M6 and M7 and the M9 straps in pairs and groups of four](runs/routed.png)

This is release 1.2: commit `0fe25ec`. One `make signoff` in a fresh clone at that commit (run 33,
`runs/33_release.rst`) built the three levels side by side. A0 (`wmu`) came out byte for byte equal to run 28's
databases, with the figures of releases 1.0 and 1.1, and gave SIGNOFF PASS with the locked A0 limits. B0 (`wmu_b0`), the ECO script on A0's routed
database, gave SIGNOFF PASS with the locked B0 limits and run 24's figures, equivalence with A0's netlist and A0's
frozen layout included. The 1.2 GHz grade (`wmu_1200`) gave SIGNOFF PASS with its locked limits, A0's frozen ports,
pins and outline included. Every own script of `make signoff` passed on the three levels but one: the grade's
floorplan check fails on utilization, 56.6% against 54%, because the grade's cells go into A0's frozen outline. That
miss stands in `signoff/pending` as `utilization-wmu_1200`, so the grade is signed off by the sign-off command and not
by that own check. `make grade-views` built and read back the grade's views in the same clone. The figures below are
run 33's, committed with its record in `9488f46`. Release 1.1 is commit `4fc355d` (run 24, figures in `a8e7c01`) and
release 1.0 is commit `06a52b7` (run 23). B0's floorplan check, which `make signoff` does not run on B0, fails on
utilization alone (54.3% against 54%), for the same reason as the grade's. The RTL is frozen at `b3de2c5`, and the
outline was fixed then from the first full pass: a die of 208.98 x 139.32 um (specification, "Floorplan"). The
placement picture of run 15 is `runs/placement.png`, and the grade's routed picture `runs/grade_routed.png`.

## Targets and results

Figures that rest on the register files' typical-only view are estimates. B0 is measured with its own limits: 10 ps of
hold uncertainty and 70 ps of maximum transition, and so is the grade, at 833.3 ps with port budgets scaled by 15/16.
A0's and B0's figures are run 24's, which run 33 repeated to the last digit.

| Target | Specification | A0 (`wmu`), run 24 | B0 (`wmu_b0`), run 24 | Grade (`wmu_1200`), run 33 | State |
|---|---|---|---|---|---|
| Core clock at SS | 888.9 ps (A0, B0) or 833.3 ps (grade), slack >= 0 | func +5.7 ps at SS, +115.0 at TT, +170.3 at FF; TNS 0 | func +5.4 ps at SS, +115.0 at TT, +169.5 at FF; TNS 0 | func +10.2 ps at SS, +111.5 at TT, +155.8 at FF; TNS 0 | met in all three |
| Hold at SS and FF | slack >= 0 with 5 ps (A0) or 10 ps (B0, grade) of uncertainty | +16.4 ps at SS, +7.4 at TT, +2.6 at FF in both modes | +18.4 ps at SS, +8.7 at TT, +2.9 at FF in both modes | +21.1 ps at SS, +9.2 at TT, +1.3 at FF in both modes, with 10 ps | met in all three |
| Scan shift | 10 ns in mode `shift`, every chain flushed | shift setup +4,446.3 ps at SS; `make scan-flush` passes 16 chains (10,707 flops) | shift setup +4,445.1 ps at SS; the scan flush of B0's netlist passes 16 chains | shift setup +4,483.3 ps at SS; the scan flush of its netlist passes 16 chains | met in all three |
| Max transition | 90 ps (A0), 70 ps (B0, grade), clock nets included | worst 89.97 ps at SS (`_059679_/A`); clock-net loads at most 58.6 ps | no pin over 70 ps; worst 66.5 ps at SS (`_092689_/B`); clock-net loads at most 60.0 ps at SS, 55.1 at TT, 53.7 at FF | no pin over 70 ps; worst 65.8 ps at SS (`_063039_/A1`); clock-net loads at most 58.8 ps at SS (own check) | met in all three |
| Port budgets | xbar 480/445, fill 355/400, l2 320/355 ps (A0, B0) | from the mean clock arrival (`at_mean_arrival`); port skew 31.6 ps at SS | port skew 31.6 ps at SS | xbar 450/417, fill 333/375, l2 300/333 ps; port skew 23.7 ps at SS | met in all three |
| Clock tree | 350 ps insertion, 80 ps skew | 319.1 and 56.3 ps at SS, 247.4 and 45.4 at TT, 209.4 and 40.6 at FF (`make check-routed`) | 319.2 and 56.5 ps at SS, 247.1 and 45.3 at TT, 209.3 and 40.6 at FF (`make check-routed` on B0's database) | 325.4 and 49.1 ps at SS, 252.9 and 40.7 at TT, 213.5 and 36.6 at FF | met in all three |
| Hold buffers | under 10% of cell area | 4.98% (7,262 cells) | 5.18% (567.8 um², 411 added) (`make check-eco`) | 7.56% (878.1 um², 11,982 cells) | met in all three |
| SLVT share | at most 25% of cells | 8.93% of 79,043 cells | 8.83% (7,148 cells) | 10.65% of 88,523 cells | met in all three |
| Outline | 1.5:1, 54% utilization, fixed at RTL freeze | 208.98 x 139.32 um; 53.7% | the same die, frozen; 54.3%, so `make check-floorplan` fails B0 on utilization alone | A0's die and pins, frozen; 56.6%, so its floorplan check fails on utilization alone (pending) | met in A0; B0 (156.3 um² more cells) and the grade exceed 54% inside A0's frozen outline |
| ECO | at most 2% of instances moved; outline, pins, macros, clock tree frozen; equivalent to A0 | n/a | 1,863 cells added, 99 resized, 45 moved (0.06% of A0's 79,061), none removed; every register file in place; equivalence and the frozen logic, ports, pins, pin order, outline and clock tree pass | n/a | met |
| Pins, layers | xbar west, l2 north, fill east, clock south-west; signals M2 to M7, grid M8 and M9 | `make check-floorplan` passes; no signal wire above M7 | pins and outline frozen (sign-off `frozen`) | A0's pins (sign-off `frozen`); no signal wire above M7 | met in all three |
| Routing and DRC | no marker | 0 router markers; 0 judged deck markers; LVS passes | 0 router markers in every routing session, with the tree's double spacing on M4 to M7; 0 judged deck markers on 59 of 294 windows; sign-off's routing check and LVS pass | 0 router markers; 0 judged deck markers; LVS passes | met in all three |
| Static IR drop | 2% per rail | 1.20% on VDD, 1.14% on VSS at 169.1 mW | 1.20% on VDD, 1.14% on VSS at 169.2 mW | 1.26% on VDD, 1.21% on VSS at 179.1 mW | met in all three (estimate) |
| Throughput | 1,000 sectors in and out per 1,000 cycles | 1000 and 1000 in the bench's `workload` run | same RTL, netlist equivalent | same RTL; 1000 and 1000 in its sign-off run | met (RTL) |
| Fill to L2 | at most 7 cycles | 4 cycles | same RTL | same RTL | met (RTL) |
| Size | about 50,000 cells and 18 macros, corrected from the runs (specification, "Size") | 60,318 synthesized, 79,043 placed, 7,262 of them hold buffers; 18 macros | 80,906 placed | 88,523 placed, 11,982 of them hold buffers | corrected: the estimate was low, with the whole function and MISS_ENTRIES at its floor of 24 |
| Mutants, coverage | 85% of 30 and 70% of 20 in control; 90% of lines and branches | 30 of 30, 20 of 20; 100% of 657 lines and 190 branches | the same | the same | met |

## Status

Closed: the specification, interface and review table in `doc/`; the Murphi models of the messages and the pipeline;
the full-size RTL of every unit, frozen at `b3de2c5`; the reference model and the testbench, whose runs pass on the
RTL and on the netlists; the constraints of both modes and both steppings; the grid, sized from the workload's power
(specification, "Power grid"); the flow to GDS with the repair stage on the routed layout; A0, signed off by runs 21
to 24 from clean checkouts; B0, signed off by runs 22 to 24, with its own checks and records; the hand-off views of
both levels (`make views`, `make views-b0`); release 1.0 (run 23); release 1.1 (run 24), in which B0's copies of
the clock tree's rules and the repair stage's own marker check removed the three router markers that release 1.0 left
on B0's clock trunk (`runs/24_release.rst`); the 1.2 GHz grade, signed off by the sign-off command in runs 32 and 33,
with its views (`make grade-views`); and release 1.2 (run 33).

`.ci/run` passed all six steps, the grade's flow to global placement and its early sign-off run included, in 476 s
(7.9 minutes) in a fresh clone of `6833f2d` on this machine (15 cores), with an empty `HOME` and no other work running,
against an aim of 20 minutes. On `ca9a7a0` it passed in 514 s in a fresh clone with an empty `HOME` on a quiet machine, and on `218922b` in 668 s
in a fresh clone with an empty `HOME`, beside a `make signoff` run. Release 1.2's commit `0fe25ec` differs from
`218922b` only in the README and the specification. On `ab801b9`, which adds run 33's records and documents, it passed
in 836 s (13.9 minutes) in a fresh clone with an empty `HOME`, on a new machine of the same kind with no other work
running, and on `680a650`, with the lock taken inside `flow/stage.sh`, in 685 s.

Run 28 (`runs/28_new_machine.rst`) rebuilt A0 and B0 on a new machine in one `make signoff` from a fresh clone at
`109f7bc`: both gave SIGNOFF PASS with run 24's figures, `runs/signoff.csv` was rewritten unchanged, and A0's routed
picture equals `runs/routed.png` byte for byte. The record lists the SHA-256 sums of both levels' databases, DEF and
netlists, so that a later machine can compare files and not only figures.

The 1.2 GHz grade (`wmu_1200`, `make grade-TARGET` in `build/wmu_1200`) has its own level, constraints, make
targets and CI steps. With A0's settings it ended global routing 44.8 ps short at SS (run 25). The threshold-voltage
plan (`flow/vt_plan.tcl`) took it to -7.1 ps at global route with 10.5% SLVT (run 26), and with the useful skew at
clock gates it ended global routing at -18.8 ps through `make` (run 28), on the skid buffer's clock gate enables fed
from `u_return.lookup_id`; its extracted wires read 28.6 ps better, and the routed layout met setup at every corner.
Sign-off then failed it on hold at FF (-1.1 ps) and on one net, `l2_wr_data[27]`, that the repair stage left without a
wire. A 6 ps hold margin in the repair stage closed the hold miss (run 31). Run 32 (`runs/32_grade_open_net.rst`)
found that the detailed router itself drops that net's wire, with no marker, and the repair stage now routes any such
net in a routing session of its own. Run 33 built the grade from a fresh clone to the same layout as run 32 and gave
SIGNOFF PASS. A wider useful-skew threshold (run 29) and a register pull for the lookup ID (run 30) were judged at
global route and are not in the flow. `make signoff` builds the grade beside A0 and B0, and lets detailed routing, the
repair rounds and the sign-off runs take one lock, since two of them do not fit in 48 GB.

Open, and weaknesses found:

- The grade's utilization is 56.6% in A0's frozen outline, over the 54% target, and its hold buffers take 7.56% of
  cell area (run 33, review row R24). The floorplan check's miss stands in `signoff/pending` as
  `utilization-wmu_1200`.
- Hold at FF keeps +1.3 ps in the grade, +2.6 ps in A0 and +2.9 ps in B0. A top timed flat can read hold inside a
  block a few ps worse than the block alone, so the integration notes ask for flat hold timing at FF (review row R26).
- The detailed router can take up the wire of a net that it was not asked to route and leave the net open without a
  marker (runs 28, 31 and 32, review row R25). The repair stage routes such a net in a session of its own and stops
  if it is still open; which step of the router drops the wire was not traced.
- The grade's setup margin rests on the extracted wires. Global routing read the grade 28.6 ps worse than extraction,
  on paths from `u_return.lookup_id` at the north edge to the skid buffer's clock gate enables at the west edge, and
  placement parasitics read those paths 27 to 37 ps better than global routing (runs 28 and 29, review row R23).
- In run 33, A0's detailed route and repair stages, already up to date, waited for the lock before they read their
  stamps, so A0's sign-off run started about an hour late. Since then `flow/stage.sh` takes the lock only when a
  stage has to run, which was tried on run 33's build folder but not yet in a whole `make signoff`.

- B0's copies of the tree's rules hold its pieces on M2 and M3 to the LEF's spacing. A0's detailed route had held its
  untapered ones there to 36 nm (5 on M2 and 31 on M3, 9.5 um in all). No check of the project measures their spacing
  in B0. The router does not read a taper back from a database, so the tree's own rules would judge every pin of the
  trunk at 36 nm in each B0 session (`runs/24_release.rst`).
- A0's database keeps the tree's rules with the taper lost on most of its pins, since its repair stage routes from a
  database too. Its sessions ended with no marker, but a later routing session on A0 would flag those pins.
- The repair stage takes a router marker as one of its input's when the input holds one of the same type, layer and
  nets within 1 um. A new marker of that kind so close to a kept one would pass.
- A0's worst data transition is 89.97 ps against 90 ps, a margin of 0.03 ps; B0's is 66.5 ps against 70 ps.
- Setup at SS keeps +5.7 ps in A0, +5.4 ps in B0 and +10.2 ps in the grade.
- Each repair round spends 5 to 9 minutes in the router's pin access and its first pass over every window (run 24),
  however few the changed nets.

`runs/signoff.csv` holds the figures of the three levels, written by `signoff run --record`: A0's from run 22,
rewritten with the same values in runs 23, 24, 28 and 33, B0's from run 24, rewritten unchanged since, and the
grade's from run 33.

## Tools

`signoff` (the installed sign-off command) is required: it judges the bench, mutants, constraints and, later, the
layout. The flow uses OpenROAD-flow-scripts through synthesis (in `$FLOW_HOME`) and OpenROAD, Yosys with `read_slang`,
Verilator and Icarus Verilog as installed. `make model` needs rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage by `signoff`, the four-state reset simulation, the flow through global placement with its checks for A0 and for the grade, and `signoff run --early` on each placed database |
| `make place` | synthesis, floorplan, macros, pins, taps, grid, scan replacement, global placement, chain stitching, repair, detailed placement and the timing report, in `build/flow` |
| `make gds` | the clock tree with setup and hold repair, global route with repair and antenna check, detailed route (12 threads, at most 40 iterations), the repair stage on the routed layout (`flow/eco.tcl`: clock nets over 60 ps split, spare hold buffers taken out, slew, setup and hold repaired on sign-off's extraction, only the changed nets routed again, and a stop when the last round leaves a router marker that its input did not hold, or a net without a wire), fill and the GDS |
| `make check-routed` | the own checks on the routed layout: insertion and skew at SS, TT and FF, hold-buffer and SLVT shares, outline |
| `make check-eco` | the own checks of B0 against A0's routed database (`A0_DB`, `B0_DB`): at most 2% of the instances moved, the macros in place, hold buffers under 10% of cell area, and the cells added, removed, resized and moved in `build/b0/reports/eco_cells.rpt` |
| `make b0` | stepping B0 from A0's `build/flow/final.odb`: B0's copies of the clock tree's rules (`eco/trunk_rule.tcl`, `build/b0/trunk.odb`), then up to three repair rounds of `flow/eco.tcl` on B0's constraints with a 3 ps hold margin (`build/b0/eco.odb`, its figures in `build/b0/reports/eco.rpt`), then fill, database, DEF, netlist `build/b0/final.v`, SPEF and timing by `flow/final.tcl`, and the GDS, all in `build/b0`; `A0_STAGE=` takes `A0_DB` as it is, without building A0 |
| `make views` | the hand-off views of a routed level (GDS, abstract LEF, netlist, SPEF and timing models at SS, TT and FF, the SDCs), read back and checked, in `build/flow/views`; `VIEWS_DB`, `VIEWS_DIR`, `VIEWS_SDC_FUNC` and `VIEWS_SDC_SHIFT` name another level |
| `make views-b0` | B0's views after `make b0`, in `build/b0/views` |
| `make signoff` | everything from the checkout to GDS, then `signoff run` and the own scripts (`check-routed`, `scan-flush`, `reset-x`), then B0 (`make signoff-b0`: `make b0`, `signoff run signoff/wmu_b0.toml`, `make check-eco` and the scan flush of `build/b0/final.v`), and beside them the grade (`make grade-signoff-level`, its log in `build/grade-signoff.log`); hours, outside CI |
| `make grade-TARGET` | any target above for the 1.2 GHz grade, in `build/wmu_1200` with the grade's constraints and settings (`grade/grade.mk`): `grade-gds`, `grade-signoff-level`, `grade-check-routed`, `grade-views` |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `make scan-flush` | the scan shift simulation of a gate-level netlist, `NETLIST` (by default `build/flow/final.v`), under Verilator |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the testbench through `signoff` |
| `make picture` | the layout picture; with `PICTURE_LAYERS` and `PLACED_DB=build/flow/final.odb`, the routed one |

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
| `grade/` | the grade's SDC of each mode, its sign-off design description (`design.json`) and its make rules (`grade.mk`) |
| `eco/` | B0's SDC of each mode, which reads A0's and sets 10 ps of hold uncertainty and 70 ps of maximum transition, B0's copies of the clock tree's rules (`trunk_rule.tcl`) and B0's make rules (`b0.mk`) |
| `flow/`, `scripts/` | synthesis settings, the flow's own stages and the project's own checks |
| `signoff/` | the sign-off configurations of A0 (`wmu.toml`), B0 (`wmu_b0.toml`) and the grade (`wmu_1200.toml`), the locked limits, and the pending list, which holds the open checks of every level (`wmu:CHECK`, `wmu_b0:CHECK`, `wmu_1200:CHECK`, and the own scripts' misses under keys without a colon) because `signoff` reads only that one file |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
