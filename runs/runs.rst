Runs
====

Each run that decided something has a record of its own in this folder. Up to run 10, slacks are at
SS with 5% OCV and 27 ps of setup uncertainty, with ideal clocks and placement parasitics, before any
timing repair, and hold is the estimate at placement. From run 11 on, slacks are those after timing
repair at the last stage reached, with the built tree, and hold is the worst of SS and FF. Overflow is
that of a global route. Cell area leaves out taps and register files. Paths into and out of the
register files rest on their typical-only view, so those figures are estimates. Run 13 is the RTL at freeze
through placement on the first outline. Run 14 was stopped in detailed routing, and its DRC figure is
the router's own marker count after three iterations ("detailed route, 3"); slacks are those at global route.
Run 16 is the first routed layout: its slacks are sign-off's worst over modes and corners on extracted parasitics,
with no repair after routing, and its DRC figure is the router's markers plus the deck's (12 + 211, the deck on 59 of
294 windows). Runs 17 and 18 ran on run 16's layout: run 17 judged new grids by
the sign-off IR check on its cells, and run 18 timed it with the flow's parasitics against sign-off's. Run 19 is the
first closure pass, with the new grid and the correlated margins: its figures are sign-off's, which passed. Run 20
tried the repair stage on run 19's routed database; its DRC figure is the router's markers left by the round with
wider clock wires, and no trial reached timing after routing. Run 21 rebuilt everything from a clean checkout with the
repair stage in the flow; its figures are sign-off's, which passed.

====  ==================  ==================  ========  ========  =========  ========  ======  ==========  ===========
Run   RTL                 Stage reached       WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)  Utilization
====  ==================  ==================  ========  ========  =========  ========  ======  ==========  ===========
01    before freeze       detailed placement  -236.1    -292.7    13.9       0         n/a     9,287.8     50.7%
02    as 01               detailed placement  -232.3    -243.0    12.7       0         n/a     9,212.0     50.4%
03    in rework           detailed placement  -153.9    -214.5    10.0       0         n/a     9,842.2     52.8%
04    reworked            detailed placement  -34.4     -0.047    10.6       0         n/a     10,227.0    54.2%
05    as 04               detailed placement  -21.4     -1.18     12.0       0         n/a     10,217.3    54.2%
06    24 miss entries     detailed placement  -16.6     -0.46     13.4       0         n/a     9,636.7     52.0%
07    sizing, 24/32/48    detailed placement  -6.3      -0.020    11.1       0         n/a     9,640.5     52.0%
08    reset gate          detailed placement  -58.8     -13.3     13.9       0         n/a     9,643.0     52.1%
09    admission ahead     detailed placement  -39.2     -2.57     9.8        0         n/a     9,665.1     52.1%
10    as 08               clock tree trials   -58.8     -13.3     13.9       0         n/a     9,643.0     52.1%
11    as 09               global route        6.0       0         -2.3       0         n/a     10,782.8    56.3%
12    as 09               global route        -12.6     -0.117    1.2        0         n/a     10,500.8    55.2%
13    drain per cycle     detailed placement  -28.6     -1.08     9.9        0         n/a     9,692.4     52.2%
14    as 09               detailed route, 3   -13.2     -0.075    -5.1       0         4,583   10,789.1    56.3%
15    frozen, b3de2c5     global route        5.6       0         3.4        0         n/a     10,584.9    53.0%
16    as 15               GDS, sign-off       -0.6      -0.0006   -4.5       0         12+211  10,584.9    53.0%
17    as 15               grid on run 16      n/a       n/a       n/a        n/a       n/a     10,584.9    53.0%
18    as 15               timing of run 16    -0.6      -0.0006   -4.5       n/a       n/a     10,584.9    53.0%
19    as 15               GDS, sign-off       +8.3      0         +1.2       0         0       10,942.2    54.2%
20    as 15               repair trials       n/a       n/a       n/a        n/a       54      n/a         n/a
21    as 15               GDS, sign-off       +5.7      0         +2.6       0         0       10,801.0    53.7%
22    as 15               A0 and B0 sign-off  +5.7      0         +2.6       0         0       10,801.0    53.7%
22B0  as 15               B0 ECO, sign-off    +5.0      0         +3.0       0         0 (3)   10,957.8    54.3%
23    as 15               A0 and B0 sign-off  +5.7      0         +2.6       0         0       10,801.0    53.7%
23B0  as 15               B0 ECO, sign-off    +5.0      0         +3.0       0         0 (3)   10,957.8    54.3%
24    as 15               A0 and B0 sign-off  +5.7      0         +2.6       0         0       10,801.0    53.7%
24B0  as 15               B0 ECO, sign-off    +5.4      0         +2.9       0         0       10,957.3    54.3%
25    as 15, 833.3 ps     global route        -44.8     -0.64     +6.1       0         n/a     n/a         n/a
26    as 25               global route        -7.1      -0.018    +6.4       0         n/a     11,750.5    57.1%
27    as 26               repair stage        +10.2     0         +3.1       0         0       n/a         n/a
28    as 15               A0 and B0 sign-off  +5.7      0         +2.6       0         0       10,801.0    53.7%
28B0  as 15               B0 ECO, sign-off    +5.4      0         +2.9       0         0       10,957.3    54.3%
28G   as 25               GDS, sign-off       +10.3     0         -1.1       0         0       11,609.8    56.6%
29    as 25               global route        -32.7     -0.214    +7.6       0         n/a     n/a         57%
30    as 25               global route        -16.5     -0.695    +6.1       0         n/a     n/a         57%
31    as 25               repair, sign-off    +10.2     0         +0.8       0         n/a     n/a         n/a
32    as 25               GDS, sign-off       +10.2     0         +1.3       0         0       11,613.8    56.6%
33    as 15               A0 and B0 sign-off  +5.7      0         +2.6       0         0       10,801.0    53.7%
33B0  as 15               B0 ECO, sign-off    +5.4      0         +2.9       0         0       10,957.3    54.3%
33G   as 25               GDS, sign-off       +10.2     0         +1.3       0         0       11,613.8    56.6%
34    as 25, 15           timing of run 33    n/a       n/a       +1.3       n/a       n/a     n/a         n/a
35    as 25               repair stage        +10.3     0         +7.9       0         3       n/a         n/a
36B0  as 15               B0 ECO, sign-off    +3.9      0         +8.0       0         0       11,007.2    54.5%
37    as 25               repair stage        n/a       n/a       n/a        0         3       n/a         n/a
38    as 25               GDS, sign-off       +10.3     0         +7.9       0         0       11,618.6    56.6%
39    as 15               A0 repair stage     n/a       n/a       n/a        n/a       0       n/a         n/a
40    repaired            bench and sweep     n/a       n/a       n/a        n/a       n/a     n/a         n/a
41    repaired            detailed placement  -302.0    -670.8    +8.6       n/a       n/a     11,077.8    54.7%
42    repaired            global route        -68.8     -45.8     +8.9       0         n/a     10,990.0    54.4%
43    repaired            A0 repair stage     -27.4     -0.062    +5.6       0         65      n/a         n/a
44    repaired            A0 repair stage     -32.4     -0.065    +3.1       0         0       11,021.8    54.5%
45    job-head gate       detailed route      -2.6      -0.006    -8.4       0         0       11,005.8    54.5%
46    as 45               A0 sign-off         +2.9      0         +3.4       0         0       12,084.8    58.3%
46B0  as 45               B0 ECO, sign-off    n/a       n/a       n/a        0         0       n/a         59.1%
46G   as 45               global route        -40.7     -10.8     +5.6       0         n/a     n/a         n/a
47B0  as 45               B0 repair stage     +2.1      0         +8.0       0         0       n/a         n/a
47G   as 45               repair, own checks  -31.4     -3.54     +7.7       0         0       13,332.1    62.7%
48B0  as 45               B0 ECO, sign-off    +0.7      0         +8.0       0         0       12,316.0    59.1%
49    drain ahead         global route        -17.6     -0.111    +5.4       0         n/a     12,416.2    59.5%
49G   as 49               clock tree          -38.8     -0.471    -15.7      n/a       n/a     13,185.2    62.2%
50T   as 49, hold cells   global route        -16.7     -0.693    +4.8       0         n/a     12,271.2    59.0%
50    as 49, hold cells   A0 sign-off (fail)  +4.9      0         +3.2       0         0       12,133.0    58.5%
51T   as 49, clone fix    clock tree          +4.3      0         +11.7      n/a       n/a     11,863.4    57.5%
51    as 49, chains       A0 sign-off         +4.8      0         +3.2       0         0       11,833.0    57.4%
====  ==================  ==================  ========  ========  =========  ========  ======  ==========  ===========

Stage times of run 06 on eight threads, in seconds: synthesis 147, floorplan 6, macros 7, pins 6, taps
5, grid 67, scan replacement 6, global placement 556, stitching 6, repair 35, detailed placement 11,
report with global route 50. The flow through global placement and its checks (make ci-flow) took 15
minutes from a changed RTL.

Run 22 rebuilt A0 to the figures of run 21 and built B0 from it. In its B0 row, the DRC column gives sign-off's count
and, in parentheses, the markers that the router's own check left under the clock trunk's non-default spacing. Run 23,
release 1.0, rebuilt both levels from one clean checkout at ``06a52b7`` in a single ``make signoff`` and repeated run
22's figures for both. Run 24, release 1.1, rebuilt both levels from one clean checkout at ``4fc355d``: A0 to run 23's databases, and B0 with
its copies of the clock tree's rules, which left no router marker in any of its routing sessions.

Runs 25 to 27 are the 1.2 GHz grade (``wmu_1200``) at 833.3 ps with 10 ps of hold uncertainty. Their slacks are the
flow's own at SS, and their hold is the worst of SS and FF. Run 25 is the first trial with A0's settings, run 26 the
threshold-voltage plan (trial A of its record), and run 27 trial A routed with the repair stage, on the stage's own
extraction; sign-off has not judged the grade yet.

Run 28 rebuilt A0 and B0 on a new machine from a fresh clone at ``109f7bc`` to run 24's figures, and then the grade
through ``make`` to its first sign-off run (row 28G, sign-off's figures, with one net left open by the repair stage
besides the DRC column's count). Run 29 is the grade with a wider useful-skew threshold at the tree, and run 30
the grade with the lookup register's upper bits pulled to their fanout, both judged at global route. Run 31 is run
28's grade with the repair stage's hold margin at 6 ps, judged by sign-off's timing, routing and LVS checks only. Run 32
is run 28's grade through the repair stage with a routing session for nets that the router leaves without a wire,
judged by the grade's whole sign-off run (sign-off's figures).

Run 33, release 1.2, built A0, B0 and the grade from one clean checkout at ``0fe25ec`` in a single ``make signoff``:
A0 to run 24's databases, B0 to run 24's figures, and the grade to run 32's layout and figures, with its first
sign-off rows recorded.

Run 34 timed run 33's grade and B0 layouts with sign-off's SPEF in the repair stage's reading order and in sign-off's,
and found why the stage read the grade's input hold at FF better than sign-off; it built nothing, and its hold column
is sign-off's for the grade. Runs 35 to 37 use the finding, with the constraints read over the wires and 8 ps of hold
margin. Runs 35 and 37 are the grade's repair stage on run 33's detailed route database, stopped on three router
markers; their figures are the stage's own. Run 36 is B0 from run 33's A0 database, and run 38 the grade from run
33's detailed route database with the cells at a router marker moved, both with sign-off's figures.
Run 39 ran A0's repair and final stages again at ``842c1de`` on run 33's A0 detailed route database, since the repair
stage's script had changed for B0 and the grade: ``eco.odb``, ``final.odb``, ``final.def`` and ``final.v`` came out
with run 28's SHA-256 sums (``a7a8539e``, ``a5f7632e``, ``9d5e989a``, ``ab985c5a``), so A0 keeps its released
databases. B0's run 36 ran before ``ECO_MARKER_MOVES`` was set for B0; the setting acts only after a round that leaves
a router marker, which none of run 36's did, but B0 has not been rebuilt with it.

Run 40 repaired the drain and the direct path of the RTL (``87400be``) for the testbench's new hot-line and stream
checks. It laid out nothing: its figures are the bench's and the project's stream sweep (``make stream-sweep``).
Runs 41 to 43 laid out the repaired RTL at A0. Run 41 (``68db6bf``) was stopped at detailed placement, run 42
(``87400be``) ran to global route, and run 43 (``bcd594b``, ``make signoff`` from a fresh clone) stopped in the repair
stage after detailed routing, on a pin without an access point; its slack and hold are those before the repair, and
its DRC figure is the router's markers in the stage's first routing pass. Run 44 (``ebe1373`` through the flow of
``5bafdb0``) routed A0 again with the clock tree's rule copies in the flow; its figures are the repair stage's own
after its third round, whose router markers cleared, and its area and utilization are those of detailed placement.
Its fourth round stopped in setup repair. Run 45 (``0fd5e47``) is ``make signoff`` from a fresh clone with an empty
build folder, begun after run 44. Its row gives A0 after detailed routing, as the repair stage read it on its own
extraction before its first round, and its area and utilization are those of detailed placement. A0's repair stage
and the grade's tree were running when this table was last written, and nothing of run 45 has reached sign-off.

Run 46 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ``fd85de0`` on run 45's build folder, whose
stages up to the trunk stage were found up to date, with A0's repair stage run again after ``96d40d3`` and
``fbb6007``. Its A0 row is sign-off's (SIGNOFF PASS), with utilization from ``make check-routed`` (not met, pending).
B0 failed sign-off on one pin over the 70 ps slew limit; its row gives only the floorplan check. The grade was
stopped after global route; its row is that stage's figures after repair. Record: "Run 46".

Run 47 built B0 again on run 46's A0 databases with the slew driver swap of ``815e9f4``; its row is the repair stage's
own timing after its third round, and it was stopped before sign-off on one pin over 70 ps that the round's own
routing made. The grade's part of run 47 (``f46030c``) routed run 46's global route database and ran the repair stage
with the padding buffer removal, the final stage and the project's own checks; its row is the stage's own timing, and
its area and utilization are ``make grade-check-routed``'s. Sign-off was not run on it. Run 48 (``83763af``) built B0
again with the swap also made on each round's routed result; its row is sign-off's (SIGNOFF PASS, from its second
sign-off run at ``8e0091e``), with utilization from ``make check-routed``. Record: "Runs 47 and 48".

Run 49 (``f91031a``) decides the drain from registers, with the same cycles at the ports as before. Its placement
figures, from ``make place`` and ``make grade-place`` in a fresh clone after each of three RTL steps, are in its
record. Its A0 row is the global route stage's own timing after repair, and its grade row the tree stage's, with the
design area of each stage's log less the register files and taps. Row 50T is a trial of the hold cells of
``020c46a`` on run 49's placement, with those scripts but for their comments. Run 50 is A0 with those scripts,
``make gds`` and sign-off in a fresh clone on run 49's placement; its slacks are the repair stage's own, its area that
of the final database, and sign-off failed on one clock gate clone whose clock pin the tree stage left undriven.
Record: "Run 49".

Run 51 rebuilt A0 of the same RTL on this machine. Row 51T is the tree stage with the clone fix of ``c855c79`` and
the chains by clock group of ``352a5c3``, with the stage's own figures after its repair (hold the worst of SS and FF).
Run 51 is A0 with those and the buffer sizing of ``9a119c4`` and ``345b751``, ``make gds`` and
``signoff run --record`` in the main build folder; its slacks and hold are sign-off's, its area and utilization
``make check-routed``'s. Record: "Run 51".

CI times
--------

``.ci/run``, the README's test command, in a fresh clone with an empty ``HOME`` on a machine with 15 cores and 48 GB.
The aim is 20 minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Commit
     - Time (s)
     - Conditions
   * - ``6833f2d``
     - 476
     - six steps, the grade's flow to global placement and its early run included, no other work running
   * - ``ca9a7a0``
     - 514
     - quiet machine
   * - ``218922b``
     - 668
     - beside a ``make signoff`` run
   * - ``ab801b9``
     - 836
     - a new machine of the same kind, no other work running
   * - ``680a650``
     - 685
     - the heavy lock taken inside ``flow/stage.sh``
   * - ``842c1de``
     - 499
     - beside run 39's A0 repair stage
   * - ``bf0bb2f``
     - 507
     - no other work running
   * - ``2054b1e``
     - 861
     - failed two steps (four-state reset simulation, the grade's floorplan check), beside run 43
   * - ``ebe1373``
     - 1,103
     - beside run 43's detailed routing and the grade's placement
   * - ``49fe5e5``
     - 1,248
     - beside run 45's placement and clock trees and a ``make ci-function`` run; floorplan check 53.2% for A0 and
       54.8% for the grade (open, pending)
   * - ``92635c3``
     - 1,315
     - beside run 45's detailed routing and the grade's tree, with the extra bench in the mutants and coverage checks
   * - ``fbb6007``
     - 948
     - beside run 46's B0 sign-off
   * - ``f46030c``
     - 979
     - beside run 47's B0 repair stage
   * - ``946163b``
     - 854
     - no other work running
   * - ``fa0095d``
     - 1,168
     - beside run 49's A0 and grade tree stages and a mutants run
   * - ``f89dcd6``
     - 1,139
     - beside run 50's A0 and grade tree stages, with the drain-timing extra bench in the mutants and coverage checks
   * - ``0f117e5``
     - 1,407
     - no other work running, on a new machine, with the return-order extra bench in the mutants and coverage checks;
       over the aim, the two flows' global placement taking 760 s and 824 s side by side (cause not traced)
   * - ``bd360d7``
     - 1,486
     - the last three minutes of run 51's sign-off at its start, then no other work; over the aim, the two flows' global
       placement taking 812 s and 881 s side by side and the two early runs about 100 s each
