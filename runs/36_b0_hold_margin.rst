B0 with 6 ps of hold at FF for flat timing
==========================================

Run 36 built B0 with ``make b0 A0_STAGE=`` on run 33's A0 ``final.odb`` (run 28's SHA-256 sums), in a clone at
``e5bc224`` with ``3862454``'s note of the port budget register. The repair stage read the constraints after the
parasitics, aimed for 8 ps of hold and counted a round under 6 ps as a miss (specification, "Hold margin for flat
timing"). ``make signoff-b0`` then ran the whole sign-off run, ``make check-eco``, ``make check-hold`` with 6 ps and
the scan flush of B0's netlist. ``ECO_MARKER_MOVES``, set for B0 since ``0d95c5f``, was not set in this run; its rounds
left no router marker, so it would not have acted.

.. code-block:: text

    SIGNOFF PASS wmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    A0 79061 cells and macros, B0 81608: 2547 added, 0 removed, 101 resized, 45 moved
    pass  moved 45 of A0's 79061 instances, 0.06% (at most 2%)
    pass  hold buffers 5.61% of B0's cell area, 4.98% in A0 (under 10%)
    pass  hold in mode func at FF: 8.03 ps at u_ingress.second_q[123]$_DFF_P_/SI (at least 6.0 ps)
    pass  hold in mode shift at FF: 8.03 ps at u_ingress.second_q[123]$_DFF_P_/SI (at least 6.0 ps)
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks

The record check was not applicable because the run wrote its rows (``--record``), which are committed with this
record in ``runs/signoff.csv``.

Rounds
------

.. list-table:: The stage's figures (ps), on its own extraction
   :header-rows: 1
   :widths: 14 10 10 10 10 10 12 9 10

   * - After
     - Setup SS
     - Hold SS
     - Hold FF
     - Pins over 70 ps, SS
     - Added
     - Resized (Vt swaps)
     - Moved
     - Nets routed
   * - A0
     - +5.7
     - +9.9
     - -3.1
     - 2,025
     -
     -
     -
     -
   * - round 1
     - -1.1
     - +24.6
     - +4.6
     - 5
     - 2,437
     - 90 (3)
     - 42
     - 4,387
   * - round 2
     - -6.9
     - +24.6
     - +4.6
     - 0
     - 107
     - 4 (3)
     - 3
     - 204
   * - round 3
     - +3.9
     - +24.6
     - +8.0
     - 0
     - 3
     - 0 (1)
     - 0
     - 7

Every routing session ended with no router marker and no net left without a wire. Hold repair reached 8.0 ps on the
estimates in each round, and the routed wires took 3.4 ps of it in the first two: in the first over many paths,
since the round routed 4,387 nets again and changed the wires of 1,132 others, and in the second at the register-file
input ``u_line_buffer.u_data_w1_s3.u_macro/wmask_in[39]``, which it had just repaired to 8.003 ps. The second round's
64 slew buffers left setup 6.9 ps short at SS on the routed wires, as in runs 22 and 24. The third round repaired
both and lost nothing in routing. B0 used all three of its rounds (review row R28).

Sign-off against the stage
--------------------------

.. list-table:: Sign-off's figures (ps), both modes alike for hold
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Run
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - run 24 (release 1.1), 3 ps margin
     - +5.4
     - +115.0
     - +169.5
     - +18.4
     - +8.7
     - +2.9
   * - run 36, 8 ps margin
     - +3.9
     - +114.0
     - +170.0
     - +24.6
     - +14.1
     - +8.0

The stage's last reading, +3.9 ps of setup at SS and +8.0 ps of hold at FF, equals sign-off's. The worst data
transition is 66.5 ps at SS (``place21277/A``) against 70, the clock-pin slew 43.5 ps, port skew 31.5 ps, IR drop
1.20% at 169.3 mW, and utilization 54.5% (54.3% in run 24).
Sign-off's mean clock arrival at the port registers is 289.6 ps at SS. It and the port skew are within 0.3 ps of A0's.

B0 against A0 (``make check-eco``): 2,547 cells added (1,088 of them hold buffers, the rest slew and wire buffers:
2,129 ``BUFx2``, 245 ``BUFx3`` and 173 larger), 101 resized, 45 moved, none removed; hold buffers 617.2 um² of
11,007.2 um² (5.61%), against 411 added and 5.18% in run 24. Every register file is in place.

``make check-routed`` on B0's database, which ``make signoff`` does not run on B0, was run by hand. Insertion and
skew are 318.5 and 55.9 ps at SS, 247.7 and 45.8 ps at TT and 209.3 and 40.6 ps at FF, the clock-net transition at
most 58.2 ps, SLVT 8.76% of the cells and hold buffers 5.61% of the cell area. Its floorplan part fails B0 on
utilization alone, 54.5% against 54%, as in earlier releases (54.3%), since B0 keeps A0's outline.

``make views-b0`` in the same clone built and read back B0's views: clock tree paths of 244.0 to 309.1 ps at SS, 189.3
to 241.8 ps at TT and 159.6 to 205.4 ps at FF, and a worst clock to output of 628.3, 473.1 and 386.6 ps.
