Run 44: A0's repair stage on the clock tree's rule copies, stopped at -32.4 ps
===============================================================================

Run 44 laid out A0 of the repaired RTL (``ebe1373``) again, after the repair stage of run 43 had stopped on
``DRT-1231``. It found the cause of that stop, moved the clock tree's rule copies from B0 into the flow, and ended
with a setup miss on one clock gate's enable that the repair stage cannot reach. That path led to an RTL change
(``0fd5e47``), whose layout, run 45, was still running when this record was written.

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` started in a fresh clone of ``431ec91`` with an empty build folder. It built
A0 through detailed routing and the grade through its clock tree. Its make processes were then stopped, and a fresh
clone of ``5bafdb0`` (the two flow changes below), linked to the same build folder, took over. Every stage up to
detailed routing has the same inputs at both commits and was found up to date by its stamp. The grade's global route
was stopped in its repair, because the RTL change below makes it void.

A trial came first, on run 43's databases: the repair stage's route part alone, then the whole stage with the rule
copies (``make eco`` in run 43's clone, with the new ``trunk`` stage).

Cause of run 43's stop
----------------------

A session of the route part on run 43's ``eco.placed.odb`` reproduced the stop. Its first iteration, which routes
only the 22 changed nets but checks every window, found 65 markers, and every later iteration of the schedule, at
each window size and offset, stopped on the same pin:

.. code-block:: text

   PROBE iter 0 markers 65
   PROBE iter 1 failed: DRT-1231
   ...
   PROBE iter 8 failed: DRT-1231

Thirty of the 65 markers were M1 and M2 spacing between a rail and the pin access of the eleven trunk nets (``clk``,
``clk_regs``, ``clknet_0_*``, ``clknet_1_*`` and three buffer nets between them), the fault that release 1.1 mended
for B0 alone (run record "Release 1.1 run: B0's clock trunk on the tree's own rule"). The router reads no taper back
from a database, so every session after detailed routing holds that pin access to the rules' 36 nm. With 100 markers
or fewer the router works in windows round the markers, and one of them took in the scan input of
``u_line_dir.line_full_q[17]`` but not its access point, which ``FlexDRWorker::initNet_term_helper`` reports as
``DRT-1231``. The window edge was not traced further.

Fixes
-----

- ``flow/trunk.tcl`` (B0's ``eco/trunk_rule.tcl`` until now) is a stage of every level between detailed routing and
  the repair stage (``make trunk``). B0's rounds start from A0's final database, which carries the copies.
- A0's repair stage moves the cells at a marker that a round leaves, as the grade and B0 do, and runs up to three
  repair rounds after the clock round, so that a marker left by the second has a round to move it.

.. list-table:: Repair stage on run 43's detailed route (trial, rule copies, two repair rounds)
   :header-rows: 1
   :widths: 30 35 35

   * - Round
     - Router markers after each iteration
     - After the round
   * - 1, clock (8 buffers)
     - 34, 11, 0
     - -5.0 ps SS, hold -13.2 ps FF
   * - 2, repair (2,055 hold buffers out)
     - 241, 84, 2, ... 2
     - +2.1 ps SS, hold +2.3 ps FF
   * - 3, repair
     - 3, 1, ... 1 (M3 short between VDD and ``_007072_``)
     - +4.2 ps SS, hold +3.3 ps FF

The trial stage failed on the one marker that its last round left, which led to the second fix.

Run 44's A0
-----------

.. list-table:: A0 of ``ebe1373``
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Figures
   * - Detailed placement (``figures.txt``)
     - 77,770 cells, 11,844 flops, 11,021.8 um2 of cells, 54.5% utilization, 4.9% SLVT; setup -27.7 ps at SS
   * - Global route, after repair
     - setup -36.8 ps at SS, hold +5.8 ps at FF
   * - Detailed route
     - 0 router markers
   * - Trunk stage
     - ``CTS_NDR_0`` copied onto 7 clock nets, ``CTS_NDR_1`` onto 4
   * - Repair round 1, clock (6 buffers)
     - markers 18, 2, 0; setup -44.8 ps SS, hold -5.8 ps FF
   * - Repair round 2 (2,054 hold buffers out, 73 cells added)
     - markers 385, 92, 4 ... 4; setup -32.2 ps SS, hold +2.9 ps FF
   * - Repair round 3 (16 cells at the markers moved)
     - markers 185, 40, 0; setup -32.4 ps SS, hold +3.1 ps FF, no slew miss
   * - Repair round 4
     - stopped in setup repair (below)

The rule copies and the moves did their work: the clock round's markers fell from 65 to 18 and cleared, and round 3
cleared round 2's four markers. Setup did not move after round 2. Every round's worst path was the same::

   Startpoint: u_line_dir.drain_line[0]$_DFF_P_
   Endpoint: u_line_dir.u_gate_job_head.u_icg_clone1 (rising clock gating-check end-point clocked by core_clk)
     325.00 ^ u_line_dir.drain_line[0]$_DFF_P_/CLK
    1145.74 ^ u_line_dir.u_gate_job_head.u_icg_clone1/ENA (ICGx5_ASAP7_75t_SL)
    1163.66 ^ u_line_dir.u_gate_job_head.u_icg_clone1/CLK
     -39.41   library setup time
     -36.83   slack (VIOLATED)        (global route; -32.4 ps after repair round 3)

The enable of the job-queue head's clock gate waited for the drain's classification through 24 cells, and the gate
is clocked 50 ps ahead of the launching flop and needs 39 ps of setup. Sizing and Vt swaps cannot take 32 ps out of
it. The grade's tree stage ended at -94.8 ps at SS after repair, and its global route began its repair at -172.1 ps
with the same gate at the end of its worst path.

Round 4 stopped in setup repair on a net whose global route, restored from the routed guides, lost a pin::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_line_dir.drain_line\[0\]$_DFF_P_/QN'
   and net '_009385_' at grid (76665, 65265): found route to 1 pins, expected 2

The stage's comment records the same fault for ``repair_design``. A session of round 4's repair part on round 3's
database and SPEF repeated the stop exactly. Rebuffering builds a net's tree from the global routes that the stage
restores from the routed guides, and the route restored for ``_009385_`` reached one of the two pins that the tree
expected. The same part with ``-skip_buffering`` ran through: sizing and Vt swaps took the stage's
estimate from -32.4 to -17.4 ps, with no buffer added. The stage now repeats setup repair without rebuffering when it
stops on ``RSZ-0074``, and that session, rerun with the change, gave the same -17.4 ps and wrote its database. Why the
restored route misses the pin was not traced. A0 has no final database from this run.

RTL change
----------

``0fd5e47`` opens ``u_gate_job_head`` on ``~job_head_valid_q | job_pop``, which needs no drain result. The head's line
and tag registers then also load while the head is empty, and such a value is never read, because the head stays
invalid. The head's valid and mask flops still take the drain's result, on the ungated clock, with a flop's setup and
arrival. ``make ci-function`` (lock, design, bench, mutants, coverage) passed on it in 198 s, and the four-state reset
simulation passed. The gate opens in more cycles, which costs some clock power on 39 flops.

Run 45
------

Run 45 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ``0fd5e47`` with an empty build folder. The
job-queue head's gate left the worst paths. A0's worst path now runs from ``u_line_dir.drain_line[0]`` to the line
states (24 stages), with the same 54.5% utilization:

.. list-table:: A0 of ``ebe1373`` (run 44) and of ``0fd5e47`` (run 45), setup at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 44
     - Run 45
   * - Detailed placement
     - -27.7 ps
     - -27.6 ps
   * - Global route, before and after repair
     - -49.5 / -36.8 ps
     - -58.1 / -12.1 ps
   * - Global route, hold at FF (estimate)
     - +5.8 ps
     - -1.7 ps
   * - Detailed route (0 markers), on the repair stage's extraction: setup SS, hold FF, slew pins
     - -40.0 ps, +4.2 ps, 5
     - -2.6 ps, -8.4 ps, 10

The repair stage on the routed layout repairs the hold and slew misses. Run 45's repair stage, sign-off, B0 and the
grade had not finished when this record was written.

Not run or not met
------------------

- A0 has no final database, GDS or sign-off from this run, and B0 did not run. The grade stopped in global route.
- Mutant 27 of the draw (``'w2_write & w2_full'`` stuck at 0 in ``line_full_next``) has survived since ``ebe1373``,
  whose rewrite of the complete flags changed the draw: ``mutants.csv`` of CI's clone of ``ebe1373`` and of
  ``0fd5e47`` list it. Run 40's result of no survivor holds for ``87400be`` only. The mutant switches the flag off for
  one directory line (44), which a test reaches only with every line in use. An extra bench of the sign-off
  configurations, ``tests/wmu_complete_flag_tb.sv``, written from the specification, fills all 64 lines with a
  partial and then a full-mask write to each sector and fails on any fill request for them, and checks single
  lines with the full-mask write over a partial sector and into an empty one. It failed on the RTL with the term
  tied to 0 (``fill request for sectors 0001, expected none because every written sector is complete``), and
  ``make ci-function`` then caught 30 of 30 and 20 of 20 mutants. The locked bench alone catches 29 of the 30.
- Why the restored global route of a rerouted net misses a pin (``RSZ-0074``) is open.
- The picture (``44_routed.png``, M6 and M7) is of the database after repair round 3.

.. image:: 44_routed.png
   :alt: Run 44's A0 after repair round 3, wires on M6 and M7
