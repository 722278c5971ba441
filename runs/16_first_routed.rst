First routed layout
===================

The frozen RTL on the frozen outline (run 15's placement, tree and global route) was routed in detail, filled and
streamed to GDS, and ``make signoff SIGNOFF_FLAGS=--record`` was then run on a clean checkout of ``721a771``. Every
stage of that checkout was found up to date by its content stamp, since the working checkout had built them from the
same files (synthesis through global routing in run 15, detailed routing, fill and GDS in this run), so the clean
checkout ran the whole ``signoff run`` and the own scripts. That checkout has no lock folder beside it, so the lock
was not compared in this run.

Detailed routing
----------------

The router now has its own thread count (12) and an iteration limit (6), so the stage always writes its database. With
the global router keeping half of M2 and 40% of M3 free, the first iterations ran a third faster than in run 14 and the
fourth cleared nearly every marker.

==========  ============  ==============  ==============
Iteration   Minutes       Markers after   Run 14
==========  ============  ==============  ==============
1           23.1          20,708          28,608
2           24.1          3,327           5,421
3           16.0          2,829           4,583
4           9.1           136             stopped
5           1.4           17
6           0.4           12
==========  ============  ==============  ==============

The stage took 4,960 s in all, with 22 GB of memory, for 530,948 um of wire and 780,090 vias. The 12 markers left are
all on M3, 10 spacing and 2 shorts, each between a signal wire and the M3 landing of a grid via stack that joins an M2
rail to an M9 strap::

    violation type: Short
        srcs: net:VDD net:net26504
        bbox = (59.7240, 7.8130) - (59.7270, 7.8470) on Layer M3

Each stack has four cuts a rail and lands a bar 0.37 um wide on M3 at every rail under every strap, so M3 wires must
leave the strap columns. After iteration 2 there were still 980 such shorts, and iteration 4 moved nearly all of them.
The limit of six iterations stopped the router while the last ones took seconds each.

Sign-off
--------

``signoff run`` took 66 minutes on 11 cores. Its verdict was FAIL, because the pending list still held rows written
before any layout existed, under which nothing failed any more (placement, macros, grid, antenna, parasitics, clocks,
equivalence, RTL match, crossings). The checks that failed on the layout itself:

=============  ============================================================================================
Check          Result
=============  ============================================================================================
slack          setup at func/SS -0.6 ps, one endpoint (``u_line_dir.drain_line[0]`` to
               ``line_state_q[8]``); hold at FF -4.5 ps in both modes, 34 endpoints at the register files'
               write-data inputs, 66 ps in all
electrical     57 pins over the 90 ps slew limit at SS (worst ``place26452/A``, 109.2 ps), 17 at TT, 11 at FF
routing, lvs   the 12 router markers, of which the 2 shorts join VDD and VSS to signal nets
drc            211 markers in 3 rules on 59 of the 294 windows: M7.W.2 (52), M8.S.1 (54), V8.S.1-2 (105),
               all in the grid's via arrays
structure      ``fill_req_id[5]`` constant: with 24 miss entries the six-bit id's top bit is always 0
gatesim        all 12 runs failed on the final netlist at cycle 12, with ``scan_out`` nonzero, and passed on
               the synthesized one
power, ir      not run, since the workload failed on the final netlist in the same way
=============  ============================================================================================

The bench checked that ``scan_out`` stays 0 in functional use, which holds only before stitching. On the final
netlist each bit follows its chain's last flop, as the interface table allows, so the bench now checks that it is
known. With that bench (``54b3c74``), ``signoff run --only gatesim,power,ir`` passed all 12 runs on both netlists from
all four starts, gave 169.0 mW of workload power, and found the static drop over its limit::

    fail drop/VDD: 3.8787 % (at most 2), 27.2 mV at input26765 (207.117, 29.43)
    fail drop/VSS: 5.3076 % (at most 2), 37.2 mV at hold33041 (1.863, 110.7)

The worst cells lie at the east and west edges of the core. The outermost VDD strap on M9 ends 26 um short of the east
edge, and the rails carry the current from there on M1 and M2. The structure finding is listed under ``[[allow]]``
with its reason. A bench that no longer checks ``scan_out`` in functional use would let a mutant of the RTL's tie-off
survive. That value is not specified before stitching, so such a mutant changes nothing the specification states.

A second ``make signoff`` on a clean checkout of ``ee572a0``, with the pending list written from the first run, the
fixed bench and the listed constant output, passed 21 checks, left routing, IR, DRC, LVS, slack and electrical open
under their rows, and failed only ``record``: the first run's ``runs/signoff.csv`` had no power figure, since power
had not run. A third whole run (``signoff run --record`` on a clean checkout of ``62a22e0``) rewrote the record with
every figure, and ended SIGNOFF OPEN: 21 checks passed, the six above open under their rows, and the lock, frozen,
antenna, rebuilt, levels, faults and record checks had nothing to judge (the record was written, not compared).

Slack per mode and corner, from this run (ps):

=====  =========  ========  ========  ========
Mode   Check      SS        TT        FF
=====  =========  ========  ========  ========
func   setup      -0.6      142.6     190.2
func   hold       7.5       0.6       -4.5
shift  setup      4,440.8   4,582.1   4,659.1
shift  hold       7.5       0.6       -4.5
=====  =========  ========  ========  ========

TNS of setup is -0.6 ps at func/SS and 0 elsewhere. Sign-off reads clock latency 289.9 ps at SS with its derates,
36.5 ps of skew, 18.5 ps of port skew and 46.8 ps of clock slew. The goals (die area among them) pass.

Own checks
----------

``make check-routed`` on the final database, extracted parasitics, without OCV:

======  ===============  =========  =====================
Corner  Insertion (ps)   Skew (ps)  Clock transition (ps)
======  ===============  =========  =====================
SS      232.5            53.8       30.0
TT      179.2            42.8       20.9
FF      149.3            36.3       16.9
======  ===============  =========  =====================

``make check-floorplan`` stopped on the routed database at its last check, since ``dbWire`` has no ``getShapes`` in
this OpenROAD. The check now decodes each signal wire's segments. It finds no signal wire above M7 on this layout, and
the same decoding with the limit at M5 counts 18,265 segments above it. ``make scan-flush`` on the final netlist passed all
16 chains (669 or 670 flops each, 10,707 in all) in 2,220 clocks, and ``make reset-x`` passed.

76,331 cells in 10,584.9 um², 5,124 hold buffers (3.60% of cell area), SLVT 9.12% of cells, utilization 53.0%, die
and core 1.500:1, and every floorplan and scan target met. Insertion fell from 338.2 ps on estimated wires (run 15) to
232.5 ps extracted, since the platform's estimate puts 51 ohm/um on clock wires that now run on M4 to M7. Skew rose
from 27.3 to 53.8 ps, as the balancing was done on the estimate.

Synthesis gave 60,318 cells in 7,930.2 um², 10,712 flops among them, counted like the routed cells without taps,
fill and register files. Of the 5,008 buffers that it put on high-fanout nets, 341 reached the routed database,
because timing-driven placement removed the others and inserted 9,683 of its own.

The flow's own timing after extraction (one RC model, both corners) read setup +117.7 ps at SS and hold -15.0 ps at SS
and -25.7 ps at FF, on the same register-file inputs that sign-off finds 4.5 ps short. The two disagree by 21 ps on
these paths, which was not traced in this run. Sign-off's extraction script sets a resistance on each cut layer
before it extracts and times one corner a session; the flow's final stage does neither.

Open after this run
-------------------

- Hold at the register files' write-data inputs and the last setup endpoint need a repair on the routed layout. A
  first repair stage (``make eco``: extraction, setup and hold repair, placement of new cells, incremental global and
  detailed routing) was tried. Hold repair took the flow's worst hold from -25.7 to -13.9 ps with a 10 ps margin and
  stopped at a scan-input path, and the incremental global route then ended in congestion (GRT-0116) after 2,363 nets
  lost their wires. With the untouched cells locked during legalization, 1,254 nets were on changed cells and the
  incremental route ended in the same error. With the routing layers and adjustments of the global route stage set,
  the incremental route found 12,623 of demand and an overflow of 6 edges, and with that overflow allowed the
  detailed router took up the whole block again: 922,443 markers at 30% of its first iteration, 28 GB of memory,
  stopped there. The global router had failed to restore 21 nets from their guides at the start of the stage. The
  stage is not part of ``make signoff``.
- Slew: repair at global route runs on estimated parasitics and leaves 57 pins over at SS.
- Grid: narrower rail stacks under the M9 straps for M3, and wider cut pitches in the M8 to M9 and register-file via
  arrays for the three DRC rules.
- Router: a higher iteration limit, since iterations past the fourth take seconds.
- Grid: M9 straps at both edges of the core for the static drop.
- DRC ran on 59 of 294 windows, and power and IR not at all in the whole run.
