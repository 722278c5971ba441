Release 1.1 run: B0's clock trunk on the tree's own rule
=======================================================

Release 1.0 left three router markers in B0, on the clock trunk nets ``net29202`` and ``clknet_0_clk_regs``: M1 and
M2 spacing of 18 to 27 nm to the VDD rail, against the 36 nm of the tree's non-default rule. Sign-off holds a net with
a non-default rule to the LEF's spacing, so it passed them, and the repair stage's marker comparison could not see the
rule. This run rebuilt both levels with B0's trunk rule and the new marker check of the repair stage: one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at ``4fc355d``, with an empty build folder, beside a link to
the locked limits.

Cause
-----

The tree builder gives eleven clock nets, from ``clk`` to the two stages below each root buffer, one of two equal
non-default rules, ``CTS_NDR_0`` and ``CTS_NDR_1``. Both keep the LEF's width and double its spacing on every layer:
36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7. The detailed router tapers such a net to the default rule
near its pins, so that a piece within three track pitches of an access point is routed and checked at the LEF's
spacing, and the DEF marks it ``TAPER``. In A0's detailed route every pin access of the eleven nets came out tapered:
the ``VIA12`` and ``VIA23`` at each pin and the short M2 pieces between them.

The router does not read a taper back from a database. In the OpenROAD detailed router, the reader
(``io::Parser::updateNetRouting``) skips each path's rule and builds every via untapered, and the writer
(``io::Writer::updateDb``) rewrites the wire of every net that is not fixed, with the rule on each untapered piece.
The spacing check (``checkMetalSpacing_prl``) adds the rule's spacing to every shape of a non-default net that is
neither fixed nor tapered. A session that starts from a database therefore judges the tree's pin access on M1 to M3
against 36 nm wherever it checks, and writes it back without ``TAPER``. The access of a cell's own pin lies 18 to 27
nm from the rail beside it, so no route to that pin meets the rule, and the marker stays unless the router happens to
route the piece again with a fresh taper. The standalone check (``drt::check_drc``) runs with the router's automatic
taper on and applies no non-default spacing at all.

Every incremental session lost the taper, A0's repair stage included. ``TAPER`` marks on the eleven nets in DEF written
from run 23's databases (patches keep theirs, because the writer gives a patch no rule):

==============================  =================  ===============  ========  ========
Database                        A0 detailed route  A0 repair stage  A0 final  B0 final
==============================  =================  ===============  ========  ========
``TAPER`` marks                 110                62               62        48
of them on paths and vias       65                 25               25        13
``net29202``                    12                 10               10        2
``clk``                         3                  0                0         0
==============================  =================  ===============  ========  ========

``net29202`` in B0 is A0's wire piece for piece, and only the marks differ::

    A0  NEW M2 TAPER ( 82197 53775 ) ( 82269 * )    NEW M1 TAPER ( 82197 53775 ) VIA12
    B0  NEW M2 ( 82197 53775 ) ( 82269 * )          NEW M1 ( 82197 53775 ) VIA12

So A0's detailed route applies the rule on every layer and tapers every pin. An incremental session applies it on
every layer to every piece that it read, pin access on M1 and M2 included, although the clock routes on M4 to M7. It
rewrites the wires that it did not route, and judges them wherever it checks a window. Rerouting the marked nets from
their guides, as run 23's probe did, starts from the same untapered pieces.

A session of the stage's route part on four threads, on run 23's B0 database with the wires of two buffers' nets
beside the first marker destroyed, reproduced the markers and found more. The same session with B0's copies of the
rules, described below, found none::

    tree's rules      router markers after each iteration: 16, 8, 8    (M1 and M2 spacing to a rail on
                      net29202, clknet_0_clk_regs, clknet_1_0_0_clk and clknet_1_0_0_clk_regs)
    B0's copies       router iteration 0: 0 markers

Fix
---

``eco/trunk_rule.tcl`` is a stage of B0 ahead of the repair rounds (``make b0-trunk``, ``build/b0/trunk.odb``). It
copies each non-default rule found on a net, keeps the double spacing and the width on the clock's routing layers (M4
to M7, from ``MIN_CLOCK_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``) and sets the LEF's width and spacing below them, then
gives the copy to the rule's nets::

    CTS_NDR_0_M4_M7: width/spacing M1 18/18 nm, M2 18/18 nm, M3 18/18 nm, M4 24/48 nm, M5 24/48 nm, M6 32/64 nm, M7 32/64 nm, M8 40/80 nm, M9 40/80 nm, Pad 40/4000 nm
    CTS_NDR_0 replaced by CTS_NDR_0_M4_M7 on 7 clock nets
    CTS_NDR_1 replaced by CTS_NDR_1_M4_M7 on 4 clock nets

Pin access then keeps the default rule in every session, which is what the router's taper gave it in A0, and every
piece of the tree on its routing layers keeps the double spacing. The first copy had no entry below M4. The router's
writer then stopped on the tree's pin access (``Signal 11`` in ``odb::dbWireEncoder::newPath``, called from
``io::Writer::updateDbConn``), so every layer keeps an entry. The clock nets, their cells and their places are
unchanged, and the frozen clock tree check compares cells, places and sinks. The rule is B0's alone: A0's database,
flow and rules are as released.

Keeping the trunk's nets out of the rerouted set was not taken. The router's source offers no way to leave a net alone
but a fixed wire, and it judges a fixed shape at the LEF's spacing from both sides, so B0's new signal wires would no longer
be kept 48 to 64 nm from the trunk.

The repair stage's marker check
-------------------------------

The stage's route part now reads the router's own markers, with type, layer, nets and box, and takes a marker as old
only when the markers that the last routing session kept in the stage's input hold one of the same type, layer and
nets within 1 um of it. The first round writes those out (``eco_drc_input.rpt``) and every round compares with them,
so a marker that one round leaves and the next keeps is still new. A round with a new marker is not clean, and the
stage stops with an error when its last round leaves one. The comparison with ``drt::check_drc`` is gone.

The check was seen to fail on a bad input: a copy of run 23's B0 database, made by a scratch script that rebuilt the
net's wire from its DEF, with the M4 piece of ``net29202`` beside a
VSS via stack, and its two vias, moved 2 nm toward the stack, and the M5 patch below it lengthened by 2 nm so that only
the spacing changed. The gap became 46 nm, above the LEF's 24 nm and under the rule's 48 nm. ``make b0-eco`` ran on
the copy, with ``A0_DB`` pointed at it, four threads, two rounds, and the router held to its first iteration, so that
it could not route the piece again. Both rounds reported the marker, and the stage stopped::

    router markers kept in the stage's input: 3
    router markers left: 1, not in the stage's input: 1
    new marker: Metal Spacing on M4, net:VSS net:net29202, (82.5820, 53.4720) - (82.7420, 53.5180)
    rounds: 2, the last without a timing or slew miss
    Error: eco.tcl, 873 eco: the last round left 1 router markers that were not in the stage's input (see reports/eco.rpt)

The three markers of release 1.0 were among those kept in that input, and none of them came back under B0's rule.
Before that, the route part alone ran on two copies of A0's final database with B0's rules: with the piece moved 6 nm
it found the spacing marker and a minimum-area marker on the shortened M5 stub, and with nothing moved its first
iteration ended with no marker.

A0
--

Every stage ran on the thread counts that the Makefile fixes. A0's databases from the tree to the final one, its DEF
and its netlist are byte for byte those of run 23, and its GDS differs only in the time stamps of its library and
structure records, so the layout picture ``runs/routed.png`` stands. The repair stage ran its new marker check on both
of its rounds and found no marker to judge::

    router markers after each iteration: 57, 4, 0
    router markers left: 0, not in the stage's input: 0
    router markers after each iteration: 198, 52, 0
    router markers left: 0, not in the stage's input: 0

A0 took 1 hour 6 minutes from the checkout to GDS (1 hour 43 minutes in run 23):
global placement 219 s, clock tree 324 s, global route 337 s, detailed route 1,506 s, repair stage 1,233 s and final
88 s. Sign-off took 13 minutes, and ``--record`` left the figures of ``wmu`` in ``runs/signoff.csv`` as they were::

    SIGNOFF PASS wmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the 252 items of sign-off's report reads as in run 23, apart from the path of the deck's marker file: setup +5.7, +115.0 and +170.3 ps at SS, TT and FF, hold +16.4, +7.4 and +2.6 ps, shift
setup +4,446.3 ps at SS, worst transition 89.97 ps, IR drop 1.20% at 169.1 mW, DRC 0 judged markers, LVS passed, 0
router markers, port skew 31.6 ps, 53.7% utilization. The own scripts passed with run 23's figures (insertion and skew
319.1 and 56.3 ps at SS, 247.4 and 45.4 at TT, 209.4 and 40.6 at FF, hold buffers 4.98%, SLVT 8.93%, scan flush of 16
chains and 10,707 flops, four-state reset simulation). A0's views were not written again, since its database did not
change.

B0
--

``make signoff-b0`` gave A0's final database B0's copies of the rules (3 s) and ran the repair stage with B0's
constraints on eight threads, in 44 minutes against 60 in run 23. The stage's own extraction, with run 23's rounds
for comparison:

=================  ===========  ==========  ==========  ============  =====  =======  =====  ========  ========================  =======
After              Setup SS     Hold SS     Hold FF     Pins over     Added  Resized  Moved  Nets      Router markers            Routing
                   (ps)         (ps)        (ps)        70 ps, SS/FF         (Vt)            routed                              part (s)
=================  ===========  ==========  ==========  ============  =====  =======  =====  ========  ========================  =======
A0                 +5.7         +11.8       -2.9        2,025 / 73
round 1            +2.6         +18.4       +2.0        5 / 0         1,782  90 (3)   42     3,131     1,677, 482, 11, 0         984
round 2            -5.1         +18.4       +3.0        0 / 0         77     2 (2)    1      137       121, 25, 0                572
round 3            +5.4         +18.4       +3.0        0 / 0         4      2 (0)    2      12        13, 0                     350
run 23, round 1    +2.3         +18.5       +2.0        5 / 0         1,782  90 (3)   42     3,131     1,699, 488, 11, 0         1,505
run 23, round 2    -5.4         +18.2       +3.0        0 / 0         80     2 (2)    1      143       137, 25, 0                632
run 23, round 3    +5.0         +18.6       +3.0        0 / 0         7      2 (1)    2      16        49, then 3 in 11          463
=================  ===========  ==========  ==========  ============  =====  =======  =====  ========  ========================  =======

Setup at FF stayed at +171.1 ps throughout. No routing session of B0 left a marker, and none was new against the
stage's input. Round 1 made the same repairs as in run 23, because it repairs on A0's extraction, and its router found
22 fewer markers in its first pass and changed the wires of 1,064 routed nets against 1,074. From there the routed
parasitics differ by a little, so rounds 2 and 3 repaired a slightly different set: 6 fewer cells added, one fewer
resized and the same 45 moved. This is the fix's own effect, since the rule must be in place from the first routing
session, and every cell change follows B0's ECO rules.

Sign-off of B0 took 13 minutes::

    SIGNOFF PASS wmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========  ======  ===============  ===============  =========
Mode        Corner  Setup WNS (ps)   Hold WNS (ps)    TNS (ps)
==========  ======  ===============  ===============  =========
func        SS      +5.4             +18.4            0
func        TT      +115.0           +8.7             0
func        FF      +169.5           +2.9             0
shift       SS      +4,445.1         +18.4            0
shift       TT      +4,585.3         +8.7             0
shift       FF      +4,656.2         +2.9             0
==========  ======  ===============  ===============  =========

The worst transition is 66.5 ps at SS (``_092689_/B``), 62.3 ps at TT and 64.2 ps at FF, against 70 ps. IR drop is
1.20% on VDD and 1.14% on VSS at 169.2 mW, DRC judged 0 markers on the deck's 59 of 294 windows, LVS and equivalence
with A0's synthesized netlist passed, the routing check found 0 violations and 0 router markers, and the frozen logic,
ports, pins, pin order, outline and clock tree matched A0's routed database. Port skew is 31.6 ps, cell area
10,957.3 um² and utilization 54.3%. ``--record`` rewrote the figures of ``wmu_b0`` in ``runs/signoff.csv``: setup
0.005446 ns, hold 0.002916 ns, cell area 10,957.3 um², 169.244 mW and 536,296 um of wire.

``make check-eco`` and the scan flush of B0's netlist passed, and ``make signoff`` ended with status 0 after 2 hours
24 minutes::

    A0 79061 cells and macros, B0 80924: 1863 added, 0 removed, 99 resized, 45 moved (build/b0/reports/eco_cells.rpt)
    pass  moved 45 of A0's 79061 instances, 0.06% (at most 2%)
    pass  18 macros at A0's location and orientation (0 differ)
    pass  hold buffers 5.18% of B0's cell area, 4.98% in A0 (under 10%)
    check_eco: all targets met
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks

``make views-b0`` then wrote and read back B0's views, with clock tree paths of 244.1 to 309.8 ps at SS, 189.3 to
241.2 ps at TT and 159.6 to 205.4 ps at FF, and a worst clock to output of 629.5, 474.1 and 387.6 ps. ``make
check-routed ROUTED_DB=build/b0/final.odb`` gave insertion and skew of 319.2 and 56.5 ps at SS, 247.1 and 45.3 ps at
TT, 209.3 and 40.6 ps at FF, clock transition at most 60.0 ps, hold buffers 5.18% of cell area and SLVT 8.83% of
cells. Its floorplan part failed on utilization alone::

    FAIL  utilization 54.3% (at most 54%)
    check_floorplan: 1 targets missed

Continuous integration
----------------------

``.ci/run`` ran in a fresh clone of ``a8e7c01``, this record's first commit, on this machine (15 cores and 48 GB), with
an empty ``HOME`` and no other work running, and passed all four steps in 451 s::

    4 passed, 0 failed
    ci status 0 after 451 s

Left open
---------

- Under B0's rule every piece of the tree on M2 and M3 keeps the LEF's spacing. A0's detailed route had held its
  untapered ones to 36 nm: 5 on M2 (2.5 um) and 31 on M3 (7.0 um). A0's final database holds 21 untapered pieces on M2
  (12.4 um, the longest 6.5 um) and 32 on M3 (11.1 um), 4.4% of the tree's routed length. No check of the project
  measures their spacing in B0.
- A0's final database keeps the tree's rules with 25 of the 65 tapered paths and vias of its detailed route. A0's own
  sessions ended with no marker, but a later routing session on A0 would judge its untapered pins as B0's third round
  did in release 1.0.
- The comparison of markers takes a marker as old by its type, layer, nets and a box within 1 um; a new marker of the
  same kind within that distance of a kept one would pass as old.
- B0's utilization of 54.3% in A0's frozen outline, which the floorplan check fails.
- A0's worst data transition of 89.97 ps leaves 0.03 ps under its 90 ps limit.
- Each repair round spends 5 to 9 minutes in the router's pin access and its first pass over every window (313 to 551
  s in B0's rounds), however few its nets.
