Release 1.0 run of both levels
==============================

``make signoff SIGNOFF_FLAGS=--record`` in one fresh clone at commit ``06a52b7``, with an empty build folder, rebuilt
A0 to GDS, ran the sign-off command on ``wmu`` and the own scripts, and then built B0 from A0's final database and
judged it (``make signoff-b0``). The clone stood beside a link to the locked limits, so that the lock check ran on both
levels. ``make views`` and ``make views-b0`` ran in the same clone afterwards. This run is the one that release 1.0
rests on.

A0
--

Every stage ran on the thread counts that the Makefile fixes, and A0 repeated run 22 to the last digit: the detailed
router's markers after each iteration (19,942, 2,969, 2,084, 66, 15, 6, 6, 0), the repair stage's rounds and the
final figures. Stage times, against run 22 on the same machine:

=====================  ==========  ==========
Stage                  Run 22 (s)  Run 23 (s)
=====================  ==========  ==========
grid                   67          62
global placement       462         384
clock tree             589         605
global route           691         590
detailed route         2,475       2,135
repair stage           2,157       1,978
final                  174         146
=====================  ==========  ==========

A0 took 1 hour 43 minutes from the checkout to GDS. Sign-off took 21 minutes::

    SIGNOFF PASS wmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote the figures of ``wmu`` in ``runs/signoff.csv`` with the same values, so the file did not change.

==========  ======  ===============  ===============  =========
Mode        Corner  Setup WNS (ps)   Hold WNS (ps)    TNS (ps)
==========  ======  ===============  ===============  =========
func        SS      +5.7             +16.4            0
func        TT      +115.0           +7.4             0
func        FF      +170.3           +2.6             0
shift       SS      +4,446.3         +16.4            0
shift       TT      +4,584.0         +7.4             0
shift       FF      +4,656.6         +2.6             0
==========  ======  ===============  ===============  =========

IR drop 1.20% on VDD at 169.1 mW, DRC 0 judged markers, LVS passed, 0 router markers, port skew 31.6 ps, cell area
10,801.0 um² and 53.7% utilization. The own scripts passed on the same database, with insertion and skew at SS, TT and FF in that order::

    pass  insertion 319.1 ps (at most 350 ps)
    pass  skew 56.3 ps (at most 80 ps)
    pass  insertion 247.4 ps (at most 350 ps)
    pass  skew 45.4 ps (at most 80 ps)
    pass  insertion 209.4 ps (at most 350 ps)
    pass  skew 40.6 ps (at most 80 ps)
    pass  hold buffers, share of cell area 4.98% (at most 10%)
    pass  SLVT, share of cells 8.93% (at most 25%)
    pass  utilization 53.7% (at most 54%)
    check_floorplan: all targets met
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks
    RESET X PASS: no unknown control output after reset and no output change between clock edges (3 fills, 3 writes)

``make views`` wrote and read back A0's views, with clock tree paths of 244.3 to 309.7 ps at SS, 189.5 to 241.5 ps
at TT and 159.7 to 205.5 ps at FF, and a worst clock to output of 627.2, 472.3 and 386.0 ps. ``make picture`` on A0's final
database, with M6 and M7 shown, wrote a picture equal byte for byte to ``runs/routed.png``.

B0
--

``make signoff-b0`` ran the repair stage on A0's final database with B0's constraints, on eight threads, and repeated
run 22's three rounds exactly, router markers included. The stage took 60 minutes, against 75 in run 22:

=================  ===========  ==========  ===========  ==========  ============  =====  =======  =====  =============  ==============================  ============
After              Setup SS     Hold SS     Setup FF     Hold FF     Pins over     Added  Resized  Moved  Nets rerouted  Router markers                  Routing part
                   (ps)         (ps)        (ps)         (ps)        70 ps, SS/FF         (Vt)                                                            (s)
=================  ===========  ==========  ===========  ==========  ============  =====  =======  =====  =============  ==============================  ============
A0, run 23         +5.7         +11.8       +171.1       -2.9        2,025 / 73    n/a    n/a      n/a    n/a            0                               n/a
round 1            +2.3         +18.5       +171.1       +2.0        5 / 0         1,782  90 (3)   42     3,131          1,699, 488, 11, 0               1,505
round 2            -5.4         +18.2       +171.1       +3.0        0 / 0         80     2 (2)    1      143            137, 25, 0                      632
round 3            +5.0         +18.6       +171.1       +3.0        0 / 0         7      2 (1)    2      16             49, then 3 in 11 iterations     463
=================  ===========  ==========  ===========  ==========  ============  =====  =======  =====  =============  ==============================  ============

Round 3 left the same three spacing markers on the clock trunk as in run 22 (next section)::

   violation type: Metal Spacing   srcs: net:VDD net:net29202            (82.188, 53.739) on M1
   violation type: Metal Spacing   srcs: net:VDD net:net29202            (82.183, 53.739) on M2
   violation type: Metal Spacing   srcs: net:VDD net:clknet_0_clk_regs   (104.287, 69.354) on M2

Sign-off of B0 took 15 minutes::

    SIGNOFF PASS wmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========  ======  ===============  ===============  =========
Mode        Corner  Setup WNS (ps)   Hold WNS (ps)    TNS (ps)
==========  ======  ===============  ===============  =========
func        SS      +5.0             +18.6            0
func        TT      +114.9           +8.7             0
func        FF      +169.9           +3.0             0
shift       SS      +4,445.9         +18.6            0
shift       TT      +4,585.3         +8.7             0
shift       FF      +4,656.6         +3.0             0
==========  ======  ===============  ===============  =========

The worst transition is 66.5 ps at SS (``_092689_/B``), 61.9 ps at TT and 64.2 ps at FF, against 70 ps. IR drop is
1.20% at 169.2 mW, DRC judged 0 markers on the deck's 59 of 294 windows, LVS and equivalence with A0's synthesized
netlist passed, and the frozen logic, ports, pins, pin order, outline and clock tree matched A0's routed database. The
routing check passed with its note that nets with a non-default rule were held to the LEF's spacing. Port skew is 31.7
ps, cell area 10,957.8 um² and utilization 54.3%. ``--record`` rewrote the figures of ``wmu_b0`` in
``runs/signoff.csv`` with the same values.

``make check-eco`` and the scan flush of B0's netlist passed::

    A0 79061 cells and macros, B0 80930: 1869 added, 0 removed, 100 resized, 45 moved (build/b0/reports/eco_cells.rpt)
    pass  moved 45 of A0's 79061 instances, 0.06% (at most 2%)
    pass  18 macros at A0's location and orientation (0 differ)
    pass  hold buffers 5.18% of B0's cell area, 4.98% in A0 (under 10%)
    check_eco: all targets met
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks

``make signoff`` ended with status 0 after 3 hours 29 minutes. ``make views-b0`` then wrote and read back B0's views,
with clock tree paths of 244.3 to 310.1 ps at SS, 189.6 to 241.8 ps at TT and 159.8 to 206.0 ps at FF, and a worst
clock to output of 629.8, 474.4 and 388.0 ps. ``make check-routed ROUTED_DB=build/b0/final.odb``, which
``make signoff-b0`` does not run, gave run 22's figures again: insertion and skew 319.6 and 56.6 ps at SS, 247.7 and
45.6 ps at TT, 209.9 and 40.9 ps at FF, clock transition at most 60.1 ps, hold buffers 5.18% of cell area and SLVT
8.84% of cells. Its floorplan part failed on utilization alone::

    FAIL  utilization 54.3% (at most 54%)
    check_floorplan: 1 targets missed


The clock trunk markers of B0
-----------------------------

Four probes on run 22's B0 database looked for the cause of the three markers that round 3 left on ``net29202`` and
``clknet_0_clk_regs``, and for a stage that would clear them. None of them changed the flow.

``net29202`` in B0 is A0's wire shape for shape (74 wire elements, the same length on every layer), and every cell
within a micron of its marker is where A0 put it, with the same master. A0's own routing sessions, detailed route and
both rounds of the repair stage, ended with no marker. The router therefore flagged, in B0's third round, a wire that it
had passed in A0's. Run 22's record put both nets among those ripped up near the round's changes; for ``net29202``
that was not so. ``clknet_0_clk_regs`` was partly rerouted in B0.

The router's standalone check (``drt::check_drc``), which the stage's marker part uses to tell new markers from old,
reported nothing in the four marker boxes on B0's database. On a bad copy, with ``wire29221`` moved by 0.108 um, it
reported a short and two minimum-area markers there, so it does run. But it does not apply the non-default rule: with
``CTS_NDR_0`` given to the ten nets of five packed buffers beside the first marker, it still reported none. Only a
routing session judges the tree's 36 nm spacing, so the marker part's "0 of the 3 compared were in the input already"
does not show that the three markers were new.

The stage's route part was then given a clean-up: when markers outlast the schedule, the wires of their nets are
destroyed and the schedule runs again from the nets' guides. On B0's database with its marker category taken out, the
schedule's first pass found 16 markers and left 8, all M1 and M2 spacing to a rail on four trunk nets
(``net29202``, ``clknet_0_clk_regs``, ``clknet_1_0_0_clk_regs`` and ``clknet_1_0_0_clk``)::

   eco: router markers after each iteration: 16, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8
   eco: nets routed again from their guides after 8 markers outlasted the schedule: clknet_1_0_0_clk_regs, clknet_1_0_0_clk, net29202, clknet_0_clk_regs
   eco: router markers after each iteration: 26, 10, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8

The clean-up cleared nothing, so it was not taken into the flow. The router's default schedule over the whole block,
with the two nets' wires destroyed, ended with no marker (58, 13, 13, 5, 5 and 0 after its iterations) but took 43
minutes on four threads and 25 GB, and its first iteration ripped up and rerouted nets on M4 to M7 far from the
trunk. It wrote no database, and its timing was not read. A stage built on it would reroute an unknown number of nets
outside the ECO's own and would need B0's timing judged again, so it was not taken either.

Left open
---------

- The three markers on the clock trunk under its non-default spacing, and a marker check in the repair stage that
  cannot see that rule.
- B0's utilization of 54.3% in A0's frozen outline, which the floorplan check fails.
- A0's worst data transition of 89.97 ps leaves 0.03 ps under its 90 ps limit.
- Each repair round spends 6 to 14 minutes in the router's pin access and its first pass over every window (353 to
  818 s in B0's rounds), however few its nets.
