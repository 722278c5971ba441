1.2 GHz grade with 6 ps of hold at FF for flat timing
=====================================================

Run 38 ran the grade's repair stage again on run 33's detailed route database, in a clone at ``0d95c5f``, with every
stage before it taken unchanged by its stamps: constraints read over the wires, an 8 ps hold margin with a 6 ps target
for each round (run 34), and ``ECO_MARKER_MOVES=1`` (run 35). ``make grade-gds`` and then ``make grade-signoff-level
SIGNOFF_FLAGS=--record`` followed: the whole sign-off run, ``make check-routed``, ``make check-hold`` with 6 ps and
the scan flush of the grade's netlist.

.. code-block:: text

    SIGNOFF PASS wmu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pass  hold in mode func at FF: 7.93 ps at u_line_dir.queue_stamp_q[937]$_DFFE_PP_/SI (at least 6.0 ps)
    pass  hold in mode shift at FF: 7.93 ps at u_line_dir.queue_stamp_q[937]$_DFFE_PP_/SI (at least 6.0 ps)
    pass  hold buffers, share of cell area 7.60% (at most 10%)
    pass  SLVT, share of cells 10.64% (at most 25%)
    FAIL  utilization 56.6% (at most 54%)
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks

The utilization miss is the grade's known one in A0's frozen outline (pending ``utilization-wmu_1200``). The record
check was not applicable because the run wrote its rows, committed with this record in ``runs/signoff.csv``.

Rounds
------

The clock round and the first repair round repeated run 35's to the last figure, three router markers included. The
second repair round found them in the first's report and moved the two cells of ``net58811`` beside them,
``load_slew58830`` and ``u_line_dir.gen_line[7].tag_q[24]``, with a free site on either side:

.. code-block:: text

    cells moved away from the last round's router markers: 2 (u_line_dir.gen_line\[7\].tag_q\[24\]$_DFF_P_, load_slew58830)
    cells added 12, removed 0, resized 0, swapped to the other Vt 0, moved 2 (0.002% of 93695 cells), ...
    router markers after each iteration: 47, 0
    router markers left: 0, not in the stage's input: 0

.. list-table:: The stage's figures (ps), on its own extraction
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - After
     - Setup SS
     - Hold SS
     - Hold FF
     - Added
     - Removed
     - Router markers
   * - detailed route (run 33's)
     - +9.8
     - +22.7
     - +0.9
     -
     -
     -
   * - clock round
     - +7.3
     - +8.6
     - -6.7
     - 2
     - 0
     - 0
   * - first repair round
     - +10.3
     - +26.4
     - +6.6
     - 199
     - 2,054
     - 3
   * - second repair round
     - +10.3
     - +26.4
     - +7.9
     - 12
     - 0
     - 0

Hold repair reached 8 ps on the estimates in both repair rounds. The routed wires of the first took 1.4 ps, and of the
second 0.1 ps. No net was left without a wire.

Sign-off, before and after
--------------------------

.. list-table:: Sign-off's figures (ps); hold is the same in both modes
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Run
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - run 33 (release 1.2), 6 ps margin, SDC before the SPEF
     - +10.2
     - +111.5
     - +155.8
     - +21.1
     - +9.2
     - +1.3
   * - run 38, 8 ps margin, SDC after the SPEF
     - +10.3
     - +110.7
     - +156.6
     - +26.4
     - +14.5
     - +7.9

The stage's last reading, +10.3 ps of setup at SS and +7.9 ps of hold at FF, equals sign-off's; in run 33 the stage
had read hold at FF 3.4 ps better. Shift setup is +4,483.4 ps at SS. The worst data transition is 65.8, 58.2 and
59.6 ps at SS, TT and FF against 70, the clock-pin slew 44.2 ps, port skew 23.7 ps, and IR drop 1.26% on VDD at
179.2 mW.
Sign-off's mean clock arrival at the port registers is 296.6 ps at SS.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 33
     - Run 38
   * - Insertion / skew at SS, TT, FF (ps)
     - 325.4 / 49.1, 252.9 / 40.7, 213.5 / 36.6
     - 325.4 / 49.1, 252.9 / 40.8, 213.5 / 36.6
   * - Clock-net transition at SS (ps)
     - 58.8
     - 58.8
   * - Hold buffers
     - 7.56% (878.1 um², 11,982 cells)
     - 7.60% (882.8 um², 12,047 cells)
   * - SLVT
     - 10.65% of 88,523 cells
     - 10.64% of 88,589 cells
   * - Cell area, utilization
     - 11,613.8 um², 56.6%
     - 11,618.6 um², 56.6%

The area that 6 ps of hold costs is small, 4.7 um² and 65 hold buffers more than run 33, because the first repair
round still takes 150 um² of hold buffers out where their endpoints can spare them, now down to 8 ps instead of 6, and
the two repair rounds add 211 cells where run 33's one added 146. The routed picture in
``runs/grade_routed.png`` is run 38's.

``make grade-views`` in the same clone built and read back the grade's views: clock tree paths of 258.9 to 317.5 ps at
SS, 199.9 to 247.7 ps at TT and 167.8 to 209.8 ps at FF, and a worst clock to output of 651.0, 484.4 and 391.3 ps, each
corner written in a session of its own.
