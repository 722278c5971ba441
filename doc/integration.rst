Paihia-WMU integration notes
============================

The level ``wmu`` is placed in the L2 slice as one hard block of 208.98 x 139.32 um, with 18 ``fakeregfile_64x64``
register files inside and no partitions. Its 1,331 signal pins stand on M4 at the west and east edges and on M5 at the
north and south edges, and its supply pins are the M9 straps. Signals are routed inside on M2 to M7, and the abstract
obstructs every layer from M1 to M9 over the whole outline, so the top routes nothing across the block. Stepping A0 is
the level ``wmu``. Stepping B0 (``wmu_b0``) is a hold and transition ECO on A0's routed database, with the same
outline, pins, macros and clock tree.

Every figure names the run it comes from. A0's figures are of the layout of run 46 (run record "Run 46: A0 of the
repaired RTL signed off, B0 one slew pin short"), B0's of run 48 and the 1.2 GHz grade's of run 47 (run record
"Runs 47 and 48"). The ports, their widths and their protocols are given in the Paihia-WMU interface specification.

Pins
----

Pins are placed by the flow's pin script on the routing tracks of their layer (offset 0.012 um, pitch 0.048 um) and
touch the die edge. Each pin is 0.24 um deep and 0.024 um wide. Positions are pin centres as measured on run 16's
database. The pin script places them in the same way on every layout of the frozen floorplan, and run 46's abstract
has every edge's pins at the same count and span.

.. list-table::
   :header-rows: 1
   :widths: 8 7 17 7 17 9 35

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
     - Pitch (um)
     - Order
   * - west
     - M4
     - ``xbar_req_*``
     - 327
     - y 7.068 to 132.252
     - 0.384
     - From the north, the 32 data bytes from byte 0, each after its mask bit, then ``xbar_req_valid``,
       ``xbar_req_ready``, ``xbar_req_op`` and ``xbar_req_addr``, whose bit 34 is southmost.
   * - east
     - M4
     - ``fill_rsp_*``, ``fill_req_*``
     - 343
     - y 3.996 to 135.324
     - 0.384
     - From the north, words 0 to 3 of ``fill_rsp_data``, each followed by its check byte, then the response
       controls, then the request, whose ``fill_req_line[32]`` is southmost.
   * - north
     - M5
     - ``l2_rd_*``, ``l2_wr_*``, ``l2_bank_free``
     - 623
     - x 37.500 to 171.468
     - 0.192 over a lane, 0.432 between lanes 1 and 2
     - Word ``w`` of both buses above lane ``w``, read and write bits side by side from the west, with the word's
       check bytes after its bit 31. The controls and ``l2_wr_addr`` stand between lanes 1 and 2 (x 94.572 to
       114.444).
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_*``, ``stat_*``
     - 38
     - x 2.604 to 203.484
     - 0.384 for the first six
     - From the west, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``stat_ecc_corrected`` and
       ``stat_ecc_uncorrectable``, then ``scan_in[k]`` and ``scan_out[k]`` at 0.3 and 0.7 of the ``k``-th sixteenth
       of the core's width (12.86 um).

The lanes follow the register-file columns: lane 0 spans x 36.88 to 65.60 um, lane 1 65.60 to 94.32 um, lane 2 114.68
to 143.40 um and lane 3 143.40 to 172.12 um.

Clock
-----

``clk`` enters at the south-west corner from the slice spine, on M5 at x 2.604 um, about 1 um inside the core's west
edge. The block builds its own tree from that pin, of SLVT buffers, to every flop, every clock gate and both clock pins
of each register file. The pin carries ``core_clk`` (888.9 ps) in func mode and ``scan_clk`` (10 ns) in shift mode,
and no clock is generated inside.

The port budgets count from the mean clock arrival at the block's registers. The top must therefore feed ``clk`` early
by that arrival, so that it launches and captures the block's port signals on a clock in phase with it. The targets
are 350 ps of insertion delay and 80 ps of skew at each corner (specification, section Clock tree).

.. list-table:: Clock arrival inside the block, ps
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Mean arrival at the port registers, sign-off of run 46
     - Earliest and latest sink, extracted, without derate, run 46
   * - SS
     - 287.7
     - 261.2 to 313.9
   * - TT
     - 222.6
     - 202.4 to 243.3
   * - FF
     - 187.1
     - 170.0 to 204.7

The mean arrival is sign-off's, with its 5% derates, over the 2,393 registers at the ports. The sink range is that of
the own clock check (``make check-routed``) over every flop and register file clock pin on the extracted layout
(11,880 sinks in run 46), without derate. Run 46's layout passed A0's sign-off. The figures change with B0, whose
views give its own.

Port budgets
------------

Every input and output delay in the constraints is given against ``at_mean_arrival`` from the sign-off command's SDC
library. On a routed layout it picks the register clock pin whose arrival lies nearest the mean over all registers at
every corner, and the delays name it as their ``-reference_pin``. A budget is therefore counted from the mean clock
arrival at the block's registers, not from the edge at the ``clk`` pin.

.. list-table:: Port delays in func mode, ps, against ``core_clk``
   :header-rows: 1
   :widths: 26 14 30 30

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - Crossbar
     - west
     - 480
     - 445
   * - Fill requests and returns
     - east
     - 355
     - 400
   * - L2 bank
     - north
     - 320
     - 355
   * - Test and status
     - south
     - 480 (``scan_en``, ``scan_mode``, ``scan_in``)
     - 445 (``scan_out``, ``stat_*``)

The delays are the top's share of the period. An input must reach its pin within its input delay after the mean
arrival, and an output delay is the time that the top takes from the pin to its capturing register. Minimum delays are
0, so an input must not change before the mean arrival. In shift mode every port has 5,000 ps in and out against
``scan_clk``. ``rst_n`` has no port delay. Each input is taken as driven by a ``BUFx4f_ASAP7_75t_L`` and each output
as loaded with 4 fF, at a maximum transition of 90 ps (70 ps in B0). In run 46 the registers at the ports lay within
31.3 ps of the mean arrival at SS, 23.7 ps at TT and 19.8 ps at FF (sign-off).

Supply
------

VDD and VSS are the block's M9 straps, each a pin shape 0.8 um wide over the core's height (y 1.07 to 138.25 um for VDD
and 1.04 to 138.28 um for VSS). There are 72 straps, 36 of each net, placed from the register-file columns by the grid
script (specification, section Power grid). Within a group of four the straps stand 1.8 um apart, and a group is 6.2 um
wide.

.. list-table:: M9 straps, x of each set's westmost strap edge
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Region
     - Straps
     - x (um)
     - Sets
     - Pitch (um)
   * - Logic west of the macros
     - pairs of VDD and VSS, 1 um apart
     - 1.620
     - 4
     - 9.554
   * - Lane 0
     - groups of VDD, VSS, VDD, VSS
     - 37.962
     - 3
     - 10.18
   * - Lane 1
     - groups
     - 66.682
     - 3
     - 10.18
   * - Byte-valid column and lane 2
     - groups
     - 95.402
     - 5
     - 10.18
   * - Lane 3
     - groups
     - 144.482
     - 3
     - 10.18
   * - Logic east of the macros
     - pairs
     - 176.122
     - 4
     - 9.213

These are the straps of run 46's abstract.

The top must land its supply on every M9 strap, at points no more than 35 um apart along it. A strap carries up to
about 7 mA, 50 uA per um of its length, and at 0.5 ohm/um its drop between landings 35 um apart stays within 4 mV of
the top's own budget.

The block takes the whole 2% of static drop (14 mV of 0.70 V at TT). It is spent below the M9 pins, in the rails, the
via stacks and the register files' stripes, because sign-off feeds each net over the block's M9 pins and the block is
one level. None of it is left for the top. The drop in the top's grid above the pins, including the drop along the M9
straps between the top's landings, is the top's own budget. In run 46 the block dropped 1.23% on VDD and 1.25% on
VSS at 175.8 mW of workload power at TT, worst at a clock buffer over lane 2 for VDD and one over lane 3 for VSS. Of
that power, the register files take about 133 mW.

Test and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 14 14 26

   * - Mode
     - Clock
     - Period
     - ``scan_en``
     - ``scan_mode``
     - Port delays
   * - func
     - ``core_clk`` on ``clk``
     - 888.9 ps
     - 0
     - 0
     - as under Port budgets
   * - shift
     - ``scan_clk`` on ``clk``
     - 10 ns
     - 1
     - 1
     - 5 ns in and out

The block has full scan in 16 chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by
location after placement, so their members follow the layout. Run 46's chains hold 11,839 flops, 740 in each chain
but chain 0, which holds 739, and no inverter. The scan flops have an inverting output only, so a chain inverts when
its count of flops and inverters is odd (in run 46, chain 0 alone), and the scan flush of each netlist gives every
chain's length and inverters. The five flops of the reset synchronizer and the register files are in no chain, and
memory test is out of scope.

``scan_en`` shifts every scan flop and asserts the test enable of every clock gate. ``scan_mode`` holds the
synchronized reset inactive, so that shift reaches every flop. Both are held constant by case analysis in each mode,
so the block's constraints time no capture cycle and no change of either, and the timing models have no arc at them.

Reset
-----

``rst_n`` is active low and is taken asynchronously into the block's own two-flop synchronizer, so it needs no timing
relation to ``clk``. The synchronized reset is asserted from the second rising edge of ``clk`` after ``rst_n`` falls
and released at the fourth after it rises (interface specification, section Reset), so ``clk`` must run while
``rst_n`` is low. While it is asserted, every ready and valid output and both status outputs are low. The slice must
reset its fill and L2 read return logic with the block, so that no beat requested before a reset returns after it.

Views
-----

``make views`` writes the hand-off views of a routed level into a folder of their own, by default
``build/flow/views`` for A0, and reads them back. ``make views-b0`` gives it B0's database, folder and constraints
(``VIEWS_DB``, ``VIEWS_DIR``, ``VIEWS_SDC_FUNC``, ``VIEWS_SDC_SHIFT``) and writes ``build/b0/views``. The views are not
committed. The folder's README lists the files with their sizes and the models' clock figures.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - File
     - View
     - Made by
   * - ``wmu.gds``
     - layout
     - KLayout, streamed from a DEF written from the database, with the register files' cells empty because the kit
       has no layout for them
   * - ``wmu.lef``
     - abstract
     - ``write_abstract_lef`` with every used layer obstructed whole, and VDD and VSS on the M9 straps
   * - ``wmu.v``
     - netlist
     - ``write_verilog``, without supply connections
   * - ``wmu_SS.lib``, ``wmu_TT.lib``, ``wmu_FF.lib``
     - timing models, func mode
     - ``write_timing_model`` in a session of one corner, on the SPEF, from the func constraints without
       ``set_driving_cell``
   * - ``wmu_SS.spef``, ``wmu_TT.spef``, ``wmu_FF.spef``
     - parasitics
     - one extraction with the kit's ``rcx_patterns.rules``, the same at every corner, since the kit has a single set
       of RC rules
   * - ``wmu_func.sdc``, ``wmu_shift.sdc``
     - constraints
     - copies of the block's constraints of each mode, with each SDC that they source from the project in its place
       (B0's read A0's), so that each reads alone

The register files have a typical Liberty view only, and every corner reads it. No port arc of the models passes
through a register file, because every input path ends at a flop or a clock gate and every output comes from a flop.
The clock tree paths end at the register files' clock pins too, so those figures at SS and FF are estimates, as is
every figure inside the block that rests on the register files (read paths, hold at their inputs, their power).

The models are made without the constraints' driving cell, because ``write_timing_model`` counts it into every arc, the
clock's too. On run 16's database at SS, a model made with it read the clock tree paths about 9 ps later, each clock
to output up to 9.6 ps later and each input's hold requirement 6.4 ps higher on average. That driver is not in the
block, and the top times its own. Note also that the models carry no derate, so the top applies its own, and that their
clock-to-output arcs hold the late arrival only. ``fill_req_id[5]`` has no arc, because it is constant 0 with 24 miss
entries, and ``rst_n`` has a setup arc only, from the bound on its path to the synchronizer.

A top timed flat has been seen to read hold inside a block 4 to 6 ps worse than the block timed alone (the sign-off
command's notes on closing, "asap7, at 20,000 cells and more"). B0 and the grade keep at least 6 ps of hold at SS, TT
and FF in both modes for that reason. With 10 ps of hold uncertainty, B0's sign-off read +8.0 ps at FF (run 48), and the
grade's repair stage +7.7 ps on its own extraction (run 47), which sign-off has not judged. A0 keeps no such margin, and
its sign-off read +3.4 ps of hold at FF in run 46, with 5 ps of hold uncertainty. The models hold no path inside the
block, so a top that uses A0 must time hold at FF flat, with A0's netlist and SPEF (review row R26).

The models are made in func mode. In shift mode the timer passes no clock edge through a clock gate whose test enable
is held at 1, so a shift model would leave out the gated registers' arcs. The func models hold the arcs of
``scan_in`` and ``scan_out``, and both modes use the same tree.

The SDC files are the block's own constraints. They source the sign-off command's SDC library, whose
``at_mean_arrival`` finds the reference pin on the loaded layout, so they are read with the block's database and
parasitics.

A0's views are written from run 46's database, which passed sign-off. Their models read clock tree paths of 242.5 to
304.9 ps at SS, 189.5 to 237.6 ps at TT and 160.5 to 200.8 ps at FF, and a worst clock to output of 615.2, 455.5 and
365.6 ps.

Steppings A0 and B0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0, ``wmu``
     - B0, ``wmu_b0``
   * - Database
     - routed by the flow
     - ECO on A0's routed database
   * - Setup uncertainty
     - 27 ps
     - 27 ps
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum transition
     - 90 ps
     - 70 ps
   * - Outline, pins, macros
     - as above
     - unchanged
   * - Clock tree
     - built by the flow
     - topology unchanged, no clock buffer added
   * - Cells
     - as routed
     - added and resized with the unchanged cells locked, at most 2% of instances moved, touched nets rerouted
   * - Hold buffers
     - under 10% of cell area
     - under 10% of cell area

B0's abstract has the same size, pins, supply pins and obstructions as A0's, so a top floorplanned, routed and gridded
against A0 keeps its layout for B0. B0's netlist, models, SPEF and GDS are new, and the top must be timed with B0's
models. Run 48 (run record "Runs 47 and 48") built B0 from run 46's A0 layout in two repair rounds: 2,852 cells added,
118 resized and 56 moved. Sign-off passed it with setup +0.7, +115.9 and +163.9 ps and hold +21.6, +12.6 and +8.0 ps at
SS, TT and FF, a worst transition of 67.4 ps and 1.31% of IR drop, and its views read clock tree paths of 242.4 to 304.5
ps at SS, 189.4 to 237.3 ps at TT and 160.4 to 200.6 ps at FF, and a worst clock to output of 613.4, 454.0 and 364.3 ps.
Both steppings pass sign-off with no router marker left in either database, but miss the 54% utilization target of the
project's own floorplan check, A0 at 58.3% (run 46) and B0 at 59.1% (run 48). In both databases the tree's eleven clock
nets carry the rules ``CTS_NDR_0_M4_M7`` and ``CTS_NDR_1_M4_M7``, copies of the tree builder's ``CTS_NDR_0`` and
``CTS_NDR_1`` with double spacing on M4 to M7 and the LEF's rule below (specification, section Clock tree).

Speed grade ``wmu_1200``
------------------------

The 1.2 GHz grade is the same RTL in the same slot, built at 833.3 ps (specification, "1.2 GHz speed grade"). Its
layout of run 47 (run record "Runs 47 and 48") misses the period by 31.4 ps at SS in its repair stage, has not been
through sign-off and has no views, so the grade is not handed off. Its cells go into A0's outline and fill 62.7% of
A0's core, against the 54% target. The grade's column gives the repair stage's own timing and the project's own
checks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A0, ``wmu``
     - Grade, ``wmu_1200``
   * - ``core_clk`` period
     - 888.9 ps
     - 833.3 ps
   * - Hold uncertainty, maximum transition
     - 5 ps, 90 ps
     - 10 ps, 70 ps, clock nets included
   * - Crossbar input / output delay
     - 480 / 445 ps
     - 450 / 417 ps
   * - Fill input / output delay
     - 355 / 400 ps
     - 333 / 375 ps
   * - L2 input / output delay
     - 320 / 355 ps
     - 300 / 333 ps
   * - Outline, pins, pin layers, supply straps
     - as above
     - A0's (sign-off's frozen check compares ports, pins, pin order and outline with A0's routed database)
   * - Mean clock arrival at the port registers at SS, port skew
     - 287.7 ps, 31.3 ps (run 46)
     - not read, since sign-off was not run
   * - Insertion and skew at SS (own check)
     - 313.9 and 52.7 ps (run 46)
     - 339.1 and 56.8 ps (run 47)
   * - Setup and hold at SS, TT and FF
     - setup +2.9, +116.2 and +164.3 ps, hold +16.1, +8.2 and +3.4 ps (run 46)
     - setup -31.4 and +160.7 ps, hold +25.6 and +7.7 ps, at SS and FF (run 47), TT not read
   * - Worst transition, IR drop
     - 86.8 ps, 1.25% at 175.8 mW (run 46)
     - no pin over 70 ps (run 47), IR drop not measured

A top floorplanned and routed against A0's abstract keeps its layout for the grade, since outline, pins and grid
straps are A0's. The netlist, SPEF and timing models are the grade's own, and the top must be timed with them and with
the budgets above. The grade's cells are placed and routed anew, so nothing inside the block matches A0's.
``make grade-views`` writes the grade's views into ``build/wmu_1200/views`` with the same files and names as A0's, so
a top selects the grade by the folder it reads. A top that moves from A0 to the grade must be timed again with the
grade's models and budgets.
