Released levels on a new machine, and the grade through make
============================================================

The build cache of earlier runs was gone with the machine that held it, so run 24's databases were no longer at hand
to compare with. This run is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at ``109f7bc``, with an empty
build folder, beside a link to the locked limits, on a machine of the same kind (15 cores, 48 GB). It rebuilt A0 and
B0, then the 1.2 GHz grade with the settings of its make targets (the threshold-voltage plan and the useful skew at
clock gates), the first time that the grade went through ``make`` to the end. Other work ran beside it for part of the
time, so its stage times are longer than run 24's.

A0 and B0
---------

Both levels passed, and ``--record`` rewrote ``runs/signoff.csv`` for both with the values it held, to the last digit.

.. code-block:: text

    SIGNOFF PASS wmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks
    SIGNOFF PASS wmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_eco: all targets met
    A0 79061 cells and macros, B0 80924: 1863 added, 0 removed, 99 resized, 45 moved (build/b0/reports/eco_cells.rpt)
    pass  hold buffers 5.18% of B0's cell area, 4.98% in A0 (under 10%)

A0's figures are therefore run 24's: setup +5.7 / +115.0 / +170.3 ps and hold +16.4 / +7.4 / +2.6 ps at SS / TT / FF,
worst transition 89.97 ps and IR drop 1.20%. B0's are run 24's as well: setup +5.4 / +115.0 / +169.5 ps, hold +18.4 /
+8.7 / +2.9 ps, worst transition 66.5 ps, and the same ECO counts. ``make picture`` on A0's routed database with M6 and
M7 shown wrote a picture equal byte for byte to ``runs/routed.png``. So that a later run on another machine can compare
databases and not only figures, their SHA-256 sums are:

.. code-block:: text

    dcbd59974780cb6274bb52232dc1b96960ebcb7d20f77ed8d258318e035146ee  build/flow/cts.odb
    8a619e73c9b6c9cfd9c7a376e7747dbfc3e8c244fe454b58d3751f23d167a288  build/flow/global_route.odb
    bf3516005e7c7a8da7f912f4c37f6f4a1e3eb4f173c250fe76f205c93ba9c7c7  build/flow/detail_route.odb
    a7a8539e1eabace855192ab4f567078793806a308e57d1064ddd643fb99c9f9f  build/flow/eco.odb
    a5f7632e0b16cf14a8bba158b684b21bd4f8bd10d1cd47a31ac3d67e0c56c535  build/flow/final.odb
    9d5e989a6253fb3d22025d96adbe6e249d738d398ff313dd5ffb8ddff97f063a  build/flow/final.def
    ab985c5a3ab32b0ef1fdc3469805caa7cb9dc305979aa75fa162b6e75490d345  build/flow/final.v
    a3b2c5b059dfe3666dead633c27141ec387fb40ca7adc00a7733e67ea66fde71  build/b0/final.odb
    6138c8537f6a2b23cb840e8bbb6eec96005f719f32fc6421177fcd624ff1aef1  build/b0/final.def
    672117526060ffa2143a369661bee201029cab9ceec8342e6ca4718135243371  build/b0/final.v

Whether these equal run 24's files could not be checked, since those files are gone; the equal figures, ECO counts
and picture are the evidence here.

The grade
---------

The grade's stages ran after B0's. A second build of them in the working checkout, with the same settings and thread
counts, ran ahead to the end of global routing and gave the same figures to the last digit. Slacks to global route are
the flow's own at SS, those of the repair stage on its extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - Setup SS (ps)
     - TNS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - placement
     - -77.7
     - -98,533.5
     - +3.8
     -
   * - tree, after setup repair and useful skew
     - -4.3
     - -53.3
     - -14.2
     - -19.3
   * - global route, end
     - -18.8
     - -155.9
     - +26.1
     - +6.0
   * - detailed route (0 markers, 29.7 min on 12 threads, 28.3 GB peak)
     - +9.8
     - 0
     - +22.7
     - +0.9
   * - repair round 1 (clock nets split)
     - +7.3
     - 0
     - +8.6
     - -6.7
   * - repair round 2 (2,056 hold buffers out, 91 cells in)
     - +10.3
     - 0
     - +18.0
     - +2.5

The tree stage's threshold-voltage plan swapped 1,660 cells in four passes (11.8% SLVT) and the useful skew delayed
23 gates. Hold repair added 2,209 buffers at the tree and 4 at global route. The worst endpoints at the end of global
routing were seven clones of the skid buffer's clock gate, ``u_ingress.u_gate_first``, all fed from
``u_return.lookup_id[8]`` (run 29), and the extracted wires read 28.6 ps better than global routing.

This was the grade's first sign-off run:

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed
            fail SS: 1 of 90135 loaded nets have no or partial parasitics (unrouted or open?): l2_wr_data[27]
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.001144 ns (at least 0), l2_rd_data[47] to u_return.gen_port[1].entry_second_q[79]$_DFF_P_/D; 35 of 24611 endpoints miss, by 0.01325 ns in all
            fail hold/shift/FF: -0.001144 ns (at least 0), l2_rd_data[47] to u_return.gen_port[1].entry_second_q[79]$_DFF_P_/D; 35 of 24611 endpoints miss, by 0.01325 ns in all
    FAIL  lvs          6 of 7 items passed
            fail opens: 1 of 90137 nets open: l2_wr_data[27] (output41446/Y on M1 at 47.664 133.074 um does not reach port l2_wr_data[27])
    FAIL  routing      5 of 6 items passed
    SIGNOFF FAIL wmu_1200 (not signed off): 25 passed; failed: routing, lvs, parasitics, slack; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The grade's figures, sign-off and own scripts
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - SS
     - TT
     - FF
   * - func setup (ps)
     - +10.3
     - +111.0
     - +155.7
   * - shift setup (ps)
     - +4,482.5
     - +4,606.8
     - +4,673.8
   * - hold, both modes (ps)
     - +13.4
     - +4.8
     - -1.1
   * - worst transition (ps, limit 70)
     - 66.4
     - 58.1
     - 59.7
   * - insertion / skew (ps, own check)
     - 325.3 / 49.1
     - 252.9 / 40.8
     - 213.4 / 36.7

Setup therefore meets 833.3 ps at every corner with the frozen RTL. The clock transition is at most 58.8 ps, port skew
23.6 ps and IR drop 1.26% on VDD and 1.21% on VSS at 179.1 mW. DRC, equivalence, crossings, the frozen ports, pins, pin
order and outline, and the electrical and clock checks passed. ``make check-routed`` gave hold buffers 7.53% of cell
area and SLVT 10.66% of cells, and failed on utilization, 56.6% against 54%. The scan flush of the grade's netlist
passed (16 chains, 10,707 flops). ``make signoff`` ended with status 2, after 6 h 19 min.

Two misses are the flow's. The repair stage left ``l2_wr_data[27]`` without any wire: the detailed route database holds
its route from ``output41446`` up to the M5 pin at the north edge, and the final database has none. The stage checks
that its routing sessions leave no new router marker, and an unrouted net gives no marker, so it passed. The hold
misses are 35 input paths from ``l2_rd_data``, which sign-off read 3.6 ps worse at FF than the stage's last round
(+2.5 ps with a 3 ps margin). The grade's repair stage now has a 6 ps hold margin (``grade/grade.mk``). The stage's
routing part had counted the net (``signal nets with two or more pins and no wire: 1`` in round 2) without stopping;
it now stops on such a net and names it, and was seen to do so on this run's grade database and to pass A0's. Why the
router left the net unrouted is not found yet. Both misses, and the utilization, stand in the pending
list with their figures.
