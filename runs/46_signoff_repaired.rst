Run 46: A0 of the repaired RTL signed off, B0 one slew pin short
================================================================

Run 46 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ``fd85de0`` on run 45's build folder. The
stages up to the trunk stage were found up to date by their stamps. A0's repair stage failed twice and was mended
twice (below), and A0 and B0 were then run again from that stage in the same clone. The grade was stopped after its
global route so that A0 and B0 had the heavy lock to themselves.

Repair stage stop on DRT-1231
-----------------------------

Repair round 2 routed 1,567 nets again after 2,047 hold buffers came out. The router's second iteration left 81
markers, and its third, which works in windows round the markers, stopped::

   [ERROR DRT-1231] Pin u_write_buffer.second_q\[95\]$_DFF_P_/SI does not have access point

All 81 markers lay on multiples of 23.94 um, the edges of the first iteration's 42-gcell windows, which the unshifted
21-gcell second iteration shares. ``96d40d3`` shifts the second iteration by 10 gcells, and runs the route part once
more in the former order if a session stops on DRT-1231. The same round then went 307, 3, 0 markers.

Hold at FF short at sign-off
----------------------------

Sign-off then failed hold at FF by 1.4 ps on ``l2_rd_data[105]`` to ``u_return.gen_port[1].entry_second_q[137]`` (40
endpoints, -29.7 ps in all, func and shift). A0's stage read the SDC before the SPEF, so its port reference was
4.66 ps after the mean arrival at FF. ``fbb6007`` reads it after the parasitics, as B0 and the grade do, and the
reference came within 0.03 ps of the mean at both corners.

Results
-------

.. list-table:: Sign-off figures, run 46
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0
     - B0
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL on electrical
   * - Setup at SS / TT / FF
     - +2.9 / +116.2 / +164.3 ps
     - +2.5 / +116.2 / +163.7 ps
   * - Hold at SS / TT / FF
     - +16.1 / +8.2 / +3.4 ps
     - +21.6 / +12.6 / +8.0 ps
   * - Worst transition
     - 86.8 ps (limit 90)
     - 70.21 ps at ``_123233_/C`` (limit 70, not met)
   * - Static IR drop, VDD / VSS
     - 1.23% / 1.25%
     - not read for this record
   * - Insertion, skew at SS
     - 313.9, 52.7 ps
     - skew 51.9 ps
   * - Hold buffers, SLVT share
     - 4.23%, 9.88%
     - 4.75%, 9.70%
   * - Utilization (own check)
     - 58.3% (not met, pending)
     - 59.1% (not met, pending)
   * - ECO (``check-eco``)
     - n/a
     - 2,871 added, 116 resized, 56 moved

The scan flush (16 chains, 11,839 flops) and the four-state reset simulation passed on A0. The grade's global route
ended its repair at -40.7 ps of setup at SS, on ``u_line_dir.front_stamp_q[7]`` to ``u_line_dir.line_state_q[206]``
through 29 cells (the age compare, the drain choice and the line state).

Not run or not met
------------------

- B0's one pin over 70 ps is listed as pending. B0's repair stage counted one pin over its own margin after its last
  round.
- The grade's detailed routing, repair stage and sign-off did not run. Its 1.2 GHz setup is not met at global route.
- B0's scan flush, ``check-hold`` and the hand-off views were not read for this record.
- Utilization of A0 and B0 in the frozen outline is over 54% (pending).

.. image:: 46_routed.png
   :alt: Run 46's A0 after the repair stage, wires on M6 and M7
