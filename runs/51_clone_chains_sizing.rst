Run 51: the clone left without a clock, chains by clock group and buffers sized at placement
============================================================================================

Run 51 rebuilt A0 of the RTL in the tree (``f91031a``'s RTL, unchanged since) on this machine, first with run 50's
scripts and then with each change below, judged at the end of the tree stage, and then through GDS and sign-off with
all of them (``make gds`` and ``make signoff-level SIGNOFF_FLAGS=--record`` in the main build folder, at ``345b751``).
Figures of the tree stage are the stage's own, at SS and FF on placement parasitics; cell areas leave out taps and
register files, as in the run table.

The clone left without a clock
------------------------------

The tree stage of run 50's RTL and scripts, run again, left the same clock pin without a net, and the tree builder
said why::

   [INFO CTS-0011]  Clock net "clk" for macros has 764 sinks.
   [WARNING CTS-0179] No paths found for pin u_line_dir.gen_line\[35\].tag_q\[19\]$_DFF_P_/CLK.
   [WARNING CTS-0179] No paths found for pin u_line_dir.gen_line\[35\].tag_q\[18\]$_DFF_P_/CLK.
   [INFO CTS-0099]  Sinks 763

A check of every register and clock gate clock pin after each step of the stage found the pin driven after the gates
were cloned and undriven right after ``clock_tree_synthesis``. The clone ``gen_line[35].u_gate_line.u_icg_clone5`` and
the clone ``gen_line[32].u_gate_line.u_icg_clone5``, each placed at the middle of its two tag registers, stood at the
same point (33750, 20790 in database units). The tree builder keeps one gate sink for each location, so it built a
branch to one of them only. Cloning puts a clone at the mean of its registers' places, so two clones can meet wherever
two gates' groups have the same centre; run 46's placement had no such pair.

``c855c79`` legalizes the clones with ``detailed_placement`` before the tree is built, so every gate stands on a site
of its own. On the same placement the tree builder then built all 764 gate sinks, and no register or gate clock pin
was left undriven. Sign-off's undriven, clocks and gate-level items on the new layout are given below.

Hold buffers on the shift paths
-------------------------------

The hold repair of the tree stage put 5,587 buffers (568.5 um2) into the layout. Each was traced forward to the pins
that it delays: 3,677 (375.1 um2) end at scan inputs, 1,201 at logic only, 627 at register data inputs and the rest at
several kinds of pin. Of the 11,750
neighbours in the chains, the 4,178 that shared a leaf net of the tree needed no hold buffer, while 3,655 of the 7,572
on different leaves did. Stitching by location alone put neighbours on different branches of the tree at random.

``352a5c3`` keeps the stripes and the path of each chain, and orders the flops along it by clock group: the registers
of one clock gate within one tile of the tree stage's cloning, or the ungated flops of that tile, follow each other,
the groups in path order by their centre. The floorplan check on the stitched database found the 16 chains closed
from ``scan_in`` to ``scan_out`` over all 11,766 scan flops, 735 or 736 a chain.

.. list-table:: End of the tree stage, same RTL
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - run 50's scripts
     - chains by clock group
   * - neighbours on one leaf / on different leaves
     - 4,178 / 7,572
     - 8,164 / 3,585
   * - neighbours with a hold buffer
     - 3,655
     - 1,133
   * - hold buffers (cells, um2)
     - 5,587, 568.5
     - 3,071, 311.9
   * - on scan inputs (cells, um2)
     - 3,677, 375.1
     - 1,141, 116.4
   * - clock tree buffers (um2)
     - 345.9
     - 273.3
   * - cells (um2)
     - 12,182.7
     - 11,863.4
   * - setup after the stage's repair, SS
     - -32.6 ps
     - +4.3 ps
   * - hold after the stage's repair, SS / FF
     - +27.3 / +8.6 ps
     - +30.6 / +11.7 ps

The clock tree's difference comes from its latest group before balancing (355.1 ps against 340.6 ps), which the changed
placement of the repair stage moved, and not from the order itself. The remaining 1,133 pairs with hold buffers are
mostly between clones of different gates (1,219 of them in the ring trial below), because the groups are formed from the
places at stitching and the clones from those after detailed placement.

Buffer sizes at placement
-------------------------

At placement the repair had buffered the scan enable's 11,878 loads with 898 buffers (221 um2), 870 of them BUFx10,
BUFx12 and BUFx12f, about 15 loads each, and 4,010 of the 11,674 placement buffers were BUFx5 or BUFx6f. ``9a119c4`` gives each buffer of the
scan enable's tree, from the port down, and each placement buffer with over 100 ps of setup slack, earliest input
first, the smallest size that keeps the slews on its nets within the repair's margin, and runs ``repair_design`` once
more for what remains. ``345b751`` takes the limit from the constraints: with 81 ps fixed in the script, the grade's
repair found 3,065 nets over its own 63 ps and put 3,289 buffers back.

.. list-table:: A0, chains by clock group, with and without the sizing
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - without
     - with
   * - buffers sized down (scan enable, placement)
     - n/a
     - 899 of 899, 5,741 of 10,368
   * - cells at placement (um2), utilization
     - 11,024.2, 54.5%
     - 10,732.0, 53.5%
   * - setup at placement, SS
     - run 49: -19.6 ps, -0.21 ns
     - -23.3 ps, -1.39 ns
   * - cells after the tree (um2)
     - 11,863.4
     - 11,590.7
   * - setup after the tree's repair, SS
     - +4.3 ps
     - +6.2 ps

The global route stage then gave much of it back. Its slew repair, on the global route's parasitics and with its own
15% margin, found 1,682 nets over and inserted 3,301 buffers (367 um2 of ``load_slew`` and ``wire`` buffers), among them about
240 in the scan enable's tree. The sizing
judged slews on placement estimates against a 10% margin, which the global route reads up to 15% worse. A sizing to
that margin is the next trial.

A ring for the age queue, tried and not kept
--------------------------------------------

The age queue moves up a slot on each drain, which costs each of its 64 slots a four-way multiplexer on 23 bits
(synthesized alone, the queue took 1,015 um2, 584 um2 of it logic). A ring with the front and second lines in
registers of their own, and a clock gate for each slot, gave the same port trace at every rising edge in 20 bench runs
and the three extra benches, failed in three of the 20 runs with a deliberate error in its head pointer, and passed
``make ci-function`` (30 of 30 mutants, 27 by the locked bench alone) and the four-state reset simulation. It saved 249
um2 in synthesis and 209 um2 at placement, but its 64 clock gates took 155 more clones and the tree and hold buffers
grew with them: after the tree its layout was 41 um2 smaller than the same layout without it, and setup after the
stage's repair read -62.8 ps at SS. The RTL was not changed.

A0 through sign-off
-------------------

Global route ended its repair at -6.8 ps of setup at SS (TNS -0.02 ns) and +9.4 ps of hold at FF, with no overflow,
and took 2,313 s, against 905 s in run 50, mostly in the slew repair above. Detailed routing left no marker (2,708 s).
The repair stage's three rounds ended at +4.8 ps of setup at SS and +3.5 ps of hold at FF on its own extraction, with
no pin over the slew limit; the third round's setup repair stopped on RSZ-0074 once more and was repeated without
rebuffering, as before. Its hold buffer removal took out 150 um2.

Sign-off passed every check it ran, among them structure, crossings, equivalence, the RTL comparison and the
gate-level runs, which run 50's unclocked tag registers had failed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed

.. list-table:: A0 of the RTL in the tree
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - run 50
     - run 51
   * - setup at SS / TT / FF (sign-off)
     - +4.9 ps at SS (stage's own)
     - +4.8 / +124.5 / +164.7 ps
   * - hold at SS / TT / FF, both modes (sign-off)
     - +3.2 ps at FF (stage's own)
     - +10.6 / +7.0 / +3.2 ps
   * - worst transition
     - n/a
     - 85.3 ps
   * - static IR drop, VDD / VSS
     - n/a
     - 1.24% / 1.16%
   * - insertion and skew at SS (own check)
     - n/a
     - 314.1 and 54.8 ps
   * - hold buffers (um2, share)
     - 428.7
     - 165.5, 1.40%
   * - clock tree with the clones (um2)
     - 544.4
     - 470.8
   * - placement buffers (um2)
     - 1,531.8
     - 1,569.3
   * - cells (um2), utilization
     - 12,133.0, 58.5%
     - 11,833.0, 57.4%

``make check-routed`` passed every target but utilization, which stays open under its pending row. The scan flush
passed on the final netlist: 16 chains, 11,766 flops, each marker after exactly its chain's length. Two of the project's own checks had not been
mended for the hold cells of ``020c46a``: the floorplan check's chain trace stopped at the first hold cell and read
every chain open, and the cell check counted only BUF hold buffers (0.01%). ``e2b8f40`` takes HB cells as buffers in
both; each then failed on a copy of the final database with one scan input disconnected or with 14,000 hold cells
added.

Why A0 stays above 54%
----------------------

The units were synthesized alone with Yosys and ABC to the LVT cells at SS, without scan, at ``b3de2c5`` and at the
RTL in the tree:

.. list-table:: Cell area of each unit synthesized alone (um2)
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - ``b3de2c5``
     - in the tree
   * - line directory
     - 3,485.5
     - 4,266.3
   * - direct queue
     - none
     - 234.3
   * - return ports
     - 933.3
     - 979.5
   * - miss table
     - 1,144.4
     - 1,177.3
   * - merge
     - 547.7
     - 501.1
   * - ingress, write buffer
     - 814.1
     - 817.5

The change adds about 1,050 um2 here and 1,059 registers: the direct queue's 582, the line directory's complete flags
(256) and job queue, and the pending flags. The frozen RTL routed to 10,801 um2 of cells (run 24). Run 51's changes to
the flow took 300 um2 out of run 50's layout, most of it hold buffers, but the layout needs about 950 um2 less to reach
54% (10,877 um2 of cells beside the taps and register files), which is about the change's own growth. The ring for the
age queue was the one restructuring tried that keeps every port cycle, and it gained nothing after the tree.

Not run
-------

B0 was not built on run 51's A0, and the grade of this RTL was not built: a grade tree stage was started twice and
stopped, once on a synthesis that still held the ring and once to free the cores for A0. The grade's period and the
utilization of all three levels stay open. Sizing the placement buffers to the global route's margin (75% of the limit
in place of 90%) was tried on run 51's placement in a separate build folder, on four threads: it left 11,745.9 um2 of
cells at global route against 11,974.0 um2, and -9.6 ps of setup at SS after that stage's repair against -6.8 ps. It is
not in the flow.
