Runs 47 and 48: B0's last slew pins, and the grade's padding buffers
===================================================================

Both runs start from run 46's build folder, whose A0 databases are signed off and were not rebuilt. Run 47 is B0's
``make signoff-b0 A0_STAGE=`` in a clone of ``815e9f4``, stopped before its sign-off, and the grade's
``make grade-route`` and ``make grade-signoff-level`` in a clone of ``f46030c`` from run 46's global route database.
B0's stage started with the script of ``815e9f4`` and its later parts ran that of ``f46030c``, whose change acts
only where ``ECO_SKEW_ROOM`` is set, which B0 does not set. Run 48 is B0 again, in a clone of ``83763af``, with
``make signoff-b0 A0_STAGE= SIGNOFF_FLAGS=--record``, and its sign-off was run a second time at ``8e0091e`` after the
pending rows for B0's slew pin were taken out.

B0: a detoured net and a rerouted one
-------------------------------------

Run 46's B0 failed sign-off on one pin, which its repair stage had also counted after each of its three rounds::

   _123233_/C                             70.00   70.21   -0.21 (VIOLATED)

The pin's net runs from an ``AND2x2_ASAP7_75t_L`` at x 32.8 um to a load at x 51.0 um on the same row, but the router
took it 12 um north and back on M4 and M5 round a congested patch of the line directory: 8.7 fF of wire for 18 um
between pins. Slew repair buffers a net by its placement estimate, on which the net is well inside the limit, so no
round changed it. Its driver's SLVT twin, tried on run 46's final B0 database, cleared the pin with the wire unchanged.
``815e9f4`` swaps the driver of every pin that slew repair leaves over the limit on the extracted wires.

In run 47 the second round swapped ``_118049_`` and left no pin over 70 ps. The third round then rerouted the nets of
its setup repair, and one of them came out over the limit::

   _107234_/A                             70.00   71.06   -1.06 (VIOLATED)

``83763af`` makes the same swap in each round's timing part, on the routed and extracted database, and times the round
again. On run 47's final B0 database it swapped ``place27967`` and left no pin over the limit, with setup +2.1 ps at SS
and hold +8.0 ps at FF as before. Run 47's B0 was stopped before sign-off, and run 48 built B0 again with the change.

.. list-table:: B0's repair rounds in run 47, the stage's own timing
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - After
     - Setup SS (ps)
     - Hold FF (ps)
     - Pins over 70 ps, SS
     - Added
     - Moved
     - Drivers swapped for slew
   * - A0 (run 46)
     - +2.9
     - -1.9
     - 2,463
     - -
     - -
     - -
   * - round 1
     - -8.4
     - +5.9
     - 15
     - 2,756
     - 54
     - 0
   * - round 2
     - -1.0
     - +8.0
     - 0
     - 98
     - 3
     - 1
   * - round 3
     - +2.1
     - +8.0
     - 1
     - 18
     - 0
     - 0

B0 in run 48
------------

Run 48 repeated run 47's first round. Its timing part then swapped five drivers on the routed database
(``wire43829``, ``_118049_``, ``_071070_``, ``wire43663`` and ``_070390_``), which took the pins over 70 ps at SS from
15 to 2. The second round's slew repair buffered the last two, and it ended with setup +0.7 ps at SS, hold +8.0 ps at
FF and no pin over the limit, so the stage stopped after two rounds (2,793 s)::

   eco: after, slow: setup 0.7 ps (TNS 0.0), hold 21.6 ps (TNS 0.0), hold with test controls free 21.6 ps, pins over the slew limit 0
   eco: after, fast: setup 163.5 ps (TNS 0.0), hold 8.0 ps (TNS 0.0), hold with test controls free 8.0 ps, pins over the slew limit 0
   rounds: 2, the last without a timing or slew miss

Its first sign-off run failed only because nothing failed under the two pending rows for run 46's slew pin::

   fail pending/slew/func/SS: nothing fails under the pending row wmu_b0:electrical:slew/func/SS: remove the row

With the rows taken out, sign-off gave ``SIGNOFF PASS wmu_b0: 29 passed``, and ``make check-eco``, ``check-routed``
(but for the pending utilization), ``check-hold`` and the scan flush passed.

.. list-table:: B0, run 48
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup at SS / TT / FF
     - +0.7 / +115.9 / +163.9 ps
   * - Hold at SS / TT / FF, both modes
     - +21.6 / +12.6 / +8.0 ps
   * - Worst transition
     - 67.4 ps at ``place21132/A`` (limit 70)
   * - Static IR drop, VDD / VSS
     - 1.23% / 1.31% at 176.1 mW
   * - Insertion, skew at SS, TT, FF (own check)
     - 313.5 and 52.4, 243.0 and 40.7, 204.4 and 34.6 ps
   * - Hold buffers, SLVT share (own check)
     - 4.75%, 9.70%
   * - ECO (``check-eco``)
     - 2,852 added, 118 resized, 56 moved (0.06%)
   * - Utilization (own check)
     - 59.1% (not met, pending)

B0's views (``make views-b0``) read clock tree paths of 242.4 to 304.5 ps at SS, 189.4 to 237.3 ps at TT and 160.4 to
200.6 ps at FF, and a worst clock to output of 613.4, 454.0 and 364.3 ps. Setup at SS is thin at +0.7 ps.

.. image:: 48_b0_routed.png
   :alt: Run 48's B0, wires on M6 and M7

1.2 GHz grade: padding buffers on the drain choice
--------------------------------------------------

Run 46 left the grade's global route at -40.7 ps of setup at SS. Timed with placement parasitics, 265 register paths
failed, and 245 of them started at three groups of registers that the tree stage had padded to the latest group, each
about 30 ps late: ``drain_line`` behind ``clkpad_154``, ``front_stamp_q`` behind ``clkpad_157`` and ``now_q`` behind
``clkpad_457``. The worst path ran from ``front_stamp_q[7]``, clocked at 373 ps, to ``line_state_q[206]``, clocked at
306 ps, through 29 cells of the age compare and the drain choice.

``f46030c`` takes out, in the repair stage's clock round on the routed and extracted layout, each padding buffer whose
registers launch a path short of setup while their own inputs spare the buffer's delay and 5 ps, if the earliest of
them stays within 70 ps of the latest clock pin. A trial of the round on A0's final database with the grade's
constraints took out six buffers.

In run 47 the grade's detailed routing took 2,293 s and left no router marker. The clock round took out eight padding
buffers, among them ``clkpad_157`` and ``clkpad_457``, and split eight clock nets over 60 ps::

   eco: padding buffers removed: clkpad_457 28.5 ps, launch -29.9, capture 37.3; clkpad_456 28.9 ps, launch -16.8,
   capture 298.6; clkpad_161 29.7 ps, launch -27.2, capture 40.5; clkpad_158 29.5 ps, launch -32.7, capture 38.3;
   clkpad_160 29.4 ps, launch -34.8, capture 35.1; clkpad_157 29.8 ps, launch -39.3, capture 46.7; clkpad_719 28.5 ps,
   launch -6.7, capture 123.1; clkpad_810 26.8 ps, launch -0.7, capture 73.7

``clkpad_154`` (``drain_line``) and ``clkpad_162`` (other bits of ``front_stamp_q``) stayed, because the paths into
their registers could not spare the delay.

.. list-table:: The grade in run 47, the stage's own timing at SS and FF
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - After
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold FF (ps)
     - Pins over 70 ps
   * - global route (run 46)
     - -40.7
     - -10.8
     - +5.6
     - n/a
   * - detailed route, extracted
     - -39.3
     - -7.1
     - +3.2
     - 50
   * - clock round
     - -34.4
     - -5.7
     - -8.9
     - 33
   * - repair round 2
     - -30.5
     - -3.0
     - +7.5
     - 0
   * - repair round 3
     - -31.4
     - -3.5
     - +7.7
     - 0

The repair rounds took 2,025 hold buffers out and swapped 338 cells to SLVT. In its last passes the threshold-voltage
plan found one LVT cell on more than 400 paths under 10 ps, so the failing paths are SLVT almost from end to end. The
worst path after the last round runs from ``drain_line[0]``, still behind ``clkpad_154``, to ``line_state_q[175]`` at
-31.4 ps: 704 ps from the launching register's output to the capturing register at SS, through the drain choice and
the line state's update, with the launch clocked at 337.8 ps and the capture at 272.7 ps. Next come the paths from
``front_stamp_q[6]``, behind ``clkpad_162``, through the age compare (``now_q`` against ``front_stamp_q``) to the same
registers at -27.0 ps.

The own checks passed the grade's tree (insertion 339.1 ps and skew 56.8 ps at SS, 263.0 and 47.3 ps at TT, 221.4 and
42.2 ps at FF, clock transition 65.0 ps), hold buffers (7.48% of cell area), SLVT (14.79%) and the scan flush (16
chains, 11,839 flops). Utilization is 62.7% of A0's core with 13,332.1 um² of cells, against 56.6% in run 38. The
sign-off run was not made on this layout, because B0 needed the heavy lock, so ``make check-hold`` failed for want of
sign-off's parasitics.

The repaired RTL does not meet 833.3 ps in this attempt. The age compare and the drain choice in one cycle are the
limiting paths. Taking out padding at the tree, before placement is repaired around it, and a placement of the line
directory's drain logic near its state registers are the physical means left. A next revision of the RTL would time
the front line's age against the timeout a cycle ahead, so that the drain choice starts from a register.

.. image:: 47_grade_routed.png
   :alt: Run 47's grade after the repair stage, wires on M6 and M7
