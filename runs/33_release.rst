Release 1.2 run: A0, B0 and the 1.2 GHz grade from one checkout
================================================================

This run is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at ``0fe25ec``, with an empty build folder,
beside a link to the locked limits, on a machine of the same kind as run 28's (15 cores, 48 GB). Nothing else ran but
the grade's views and a picture, made in the same clone while B0 was routing. It built A0, B0 and the 1.2 GHz grade
side by side, A0 and B0 as in run 28 and the grade with the repair stage's routing session for nets that the router
leaves without a wire (run 32). Detailed routing, the repair rounds and the sign-off runs took one lock and ran one at
a time. It was the grade's first sign-off run with ``--record``.

The run ended with status 2 after 4 hours 14 minutes, on one own check of the grade alone::

    SIGNOFF PASS wmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wmu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  utilization 56.6% (at most 54%)
    make[4]: *** [Makefile:168: check-floorplan] Error 1

That miss is the grade's utilization in A0's frozen outline, which stands in the pending list as
``utilization-wmu_1200``. Every other own script of the three levels passed: ``check-routed`` of A0 and of the grade,
the scan flush of all three netlists, the four-state reset simulation and ``make check-eco``.

A0
--

Every stage ran on the thread counts that the Makefile fixes. A0's databases from the tree to the final one, its DEF
and its netlist have the SHA-256 sums that run 28 listed, so they are byte for byte run 28's, whose figures are run
24's::

    dcbd59974780cb6274bb52232dc1b96960ebcb7d20f77ed8d258318e035146ee  build/flow/cts.odb
    8a619e73c9b6c9cfd9c7a376e7747dbfc3e8c244fe454b58d3751f23d167a288  build/flow/global_route.odb
    bf3516005e7c7a8da7f912f4c37f6f4a1e3eb4f173c250fe76f205c93ba9c7c7  build/flow/detail_route.odb
    a7a8539e1eabace855192ab4f567078793806a308e57d1064ddd643fb99c9f9f  build/flow/eco.odb
    a5f7632e0b16cf14a8bba158b684b21bd4f8bd10d1cd47a31ac3d67e0c56c535  build/flow/final.odb
    9d5e989a6253fb3d22025d96adbe6e249d738d398ff313dd5ffb8ddff97f063a  build/flow/final.def
    ab985c5a3ab32b0ef1fdc3469805caa7cb9dc305979aa75fa162b6e75490d345  build/flow/final.v

A0's repair stage found no marker to judge in either round (57, 4, 0 and 198, 52, 0 after each iteration, as in run
24), and A0 took 1 hour 23 minutes from the checkout to GDS with the grade's stages beside it.

Sign-off took 18 minutes, and ``--record`` left A0's rows in ``runs/signoff.csv`` as they were::

    SIGNOFF PASS wmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks
    RESET X PASS: no unknown control output after reset and no output change between clock edges (3 fills, 3 writes)

Setup is +5.7, +115.0 and +170.3 ps at SS, TT and FF, hold +16.4, +7.4 and +2.6 ps, shift setup +4,446.3 ps at SS,
worst transition 89.97 ps, IR drop 1.20% at 169.1 mW, port skew 31.6 ps, DRC 0 judged markers. ``make check-routed``
passed with run 24's figures: insertion and skew 319.1 and 56.3 ps at SS, 247.4 and 45.4 at TT, 209.4 and 40.6 at
FF, hold buffers 4.98%, SLVT 8.93% and utilization 53.7%. A0's views were not written again, since its database did
not change.

B0
--

``make signoff-b0`` gave A0's final database B0's copies of the tree's rules and ran three repair rounds in 49
minutes, with the same repairs and router markers as run 24::

    eco: cells added 1782, removed 0, resized 90, swapped to the other Vt 3, moved 42 (0.049% of 85931 cells)
    eco: router markers after each iteration: 1677, 482, 11, 0
    eco: cells added 77, removed 0, resized 2, swapped to the other Vt 2, moved 1 (0.001% of 86008 cells)
    eco: router markers after each iteration: 121, 25, 0
    eco: cells added 4, removed 0, resized 2, swapped to the other Vt 0, moved 2 (0.002% of 86012 cells)
    eco: router markers after each iteration: 13, 0

B0's final database, DEF and netlist have run 28's sums, so B0 too is byte for byte run 28's::

    a3b2c5b059dfe3666dead633c27141ec387fb40ca7adc00a7733e67ea66fde71  build/b0/final.odb
    6138c8537f6a2b23cb840e8bbb6eec96005f719f32fc6421177fcd624ff1aef1  build/b0/final.def
    672117526060ffa2143a369661bee201029cab9ceec8342e6ca4718135243371  build/b0/final.v

Sign-off took 18 minutes and gave run 24's figures: setup +5.4, +115.0 and +169.5 ps at SS, TT and FF, hold +18.4,
+8.7 and +2.9 ps, shift setup +4,445.1 ps at SS, worst transition 66.5 ps (``_092689_/B``), IR drop 1.20% at 169.2
mW, port skew 31.6 ps, utilization 54.3%. ``--record`` left B0's rows as they were::

    SIGNOFF PASS wmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    A0 79061 cells and macros, B0 80924: 1863 added, 0 removed, 99 resized, 45 moved (build/b0/reports/eco_cells.rpt)
    pass  hold buffers 5.18% of B0's cell area, 4.98% in A0 (under 10%)
    check_eco: all targets met
    SCAN FLUSH PASS: 16 chains, 10707 flops, 2220 clocks

The grade
---------

The grade took 2 hours 30 minutes from the checkout to GDS, most of it waiting for the lock while A0 routed. Its
stages repeated run 28's and the repair stage repeated run 32's, line for line in the logs. The tree stage's
threshold-voltage plan swapped 1,660 cells in four passes (11.8% SLVT), and hold repair there added 2,209 buffers.
Detailed routing ended with 0 markers after 26.8 minutes on 12 threads. The repair stage's extraction read the routed
layout as run 28's did, +9.8 ps of setup at SS and +0.9 ps of hold at FF, and its second round left
``l2_wr_data[27]`` without a wire again, which the session of its own then routed::

    eco: router markers after each iteration: 244, 83, 0
    eco: signal nets with two or more pins and no wire: 1
    eco: nets without a wire, routed again in a session of their own: l2_wr_data[27]
    eco: round 2: 1 nets left without a wire, routed in a session of their own
    eco: router markers after each iteration: 23, 0
    eco: signal nets with two or more pins and no wire: 0
    eco: nets routed before whose wires the router changed: 10 of 90190
    eco: after, slow: setup 10.2 ps (TNS 0.0), hold 24.4 ps (TNS 0.0), hold with test controls free 24.4 ps, pins over the slew limit 0
    eco: after, fast: setup 152.0 ps (TNS 0.0), hold 4.7 ps (TNS 0.0), hold with test controls free 4.7 ps, pins over the slew limit 0

Sign-off took 15 minutes and passed every check, the comparison with A0's routed database (``frozen``) included.
``--record`` wrote the grade's first rows in ``runs/signoff.csv``::

    SIGNOFF PASS wmu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The grade's figures, sign-off and own scripts
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - SS
     - TT
     - FF
   * - func setup (ps)
     - +10.2
     - +111.5
     - +155.8
   * - shift setup (ps)
     - +4,483.3
     - +4,607.6
     - +4,674.1
   * - hold, both modes (ps)
     - +21.1
     - +9.2
     - +1.3
   * - worst transition (ps, limit 70)
     - 65.8
     - 58.3
     - 59.8
   * - port skew (ps)
     - 23.7
     - 19.0
     - 16.5
   * - insertion / skew (ps, own check)
     - 325.4 / 49.1
     - 252.9 / 40.7
     - 213.5 / 36.6
   * - worst clock-net transition (ps, own check)
     - 58.8
     - 55.3
     - 55.5

The worst setup path at SS runs from ``u_line_dir.drain_line[1]`` to ``u_line_dir.queue_stamp_q[144]``, and the worst
hold path at FF from ``l2_rd_data[14]`` to ``u_return.gen_port[1].entry_second_q[46]``. IR drop is 1.26% on VDD and
1.21% on VSS at 179.1 mW, both at ``u_valid_s23``. DRC left 0 judged markers, LVS and the routing check found no open
or short among 90,191 signal nets, and the wire is 545,641 um long. Equivalence with the synthesized netlist proved
every one of 10,712 registers and 373 outputs. ``make check-routed`` passed insertion, skew, hold buffers (7.56% of
cell area, 878.1 um², 11,982 cells) and SLVT (10.65% of 88,523 cells), and failed utilization alone, 56.6% against
54%, which stands in the pending list as ``utilization-wmu_1200``. The scan flush of the grade's netlist passed, 16
chains and 10,707 flops. ``make grade-signoff-level`` therefore ended with status 2, on that check alone.

Every figure equals run 32's to the last digit, and ``make picture`` on the grade's ``final.odb`` with M6 and M7 shown
wrote a picture equal byte for byte to ``runs/grade_routed.png``, which run 32 drew. The grade's SHA-256 sums, for
a later machine to compare:

.. code-block:: text

    d7df8857e0cf5f85707a329076fd3f73823e5c03b0a4b15f112fab040a868ebf  build/wmu_1200/cts.odb
    888f79205f8c5364f9345e762dbc63312e44d893ae358b9a047231971c9e59d7  build/wmu_1200/global_route.odb
    7a8f2ba3700d3c93e64adc335bdefc05bd35090b3cb406b6641c74125e43f410  build/wmu_1200/detail_route.odb
    7622470926f8277e88775759e616252f494deb83f0f56b1faf5f362f6a2d4a7e  build/wmu_1200/eco.odb
    81c94b78c5a73a500358adbfd217a9181e8c5f6c26799db440ce629a20987b61  build/wmu_1200/final.odb
    6d00c2730d741f5f96ee266413e9c006d2c576544e6abbba915b253f14ae1e33  build/wmu_1200/final.def
    2c145d05782b6cf06771b77375691b2c90eb62b37c372c2bf74b406e3ad015e0  build/wmu_1200/final.v

Views
-----

``make grade-views`` then ran in the same clone, while B0 was routing, and built and read back every view of the
grade (GDS, abstract, netlist, SPEF and a timing model at SS, TT and FF, each corner in a session of its own, and the
SDCs of both modes)::

    SS model: 938 hold, 939 setup, 388 Reg Clk to Q, 1 max clock tree path, 1 min clock tree path
    SS model: no arc at fill_req_id[5], scan_en, scan_mode
    SS model: clock tree paths 258.9 to 317.4 ps, clock to output at most 651.2 ps
    TT model: clock tree paths 199.9 to 247.7 ps, clock to output at most 484.6 ps
    FF model: clock tree paths 167.8 to 209.8 ps, clock to output at most 391.4 ps
    views checked, README written

The TT and FF models have the same arcs as the SS model.

Time and the lock
-----------------

==================  =============  ===============  ================
Level               Stages to GDS  Sign-off starts  Sign-off ends
==================  =============  ===============  ================
A0                  03:27          04:31            04:48
grade               04:34          04:48            05:04
B0                  05:57          05:57            06:16
==================  =============  ===============  ================

The clock times are those of the run, which started at 02:04. A0's detailed route took 32 minutes and its repair
stage 23. The grade's tree stage took 42 minutes, its detailed route 27 after a wait for the lock, and its repair
stage 34. B0's three rounds ran after the grade's sign-off. A0's sign-off run waited an hour for the lock without
need: ``signoff-level`` makes ``gds`` first, and the detailed route and repair stages of A0, already up to date, take
the lock before their stamps are read, so they queued behind the grade's routing and repair.

After the run, ``flow/stage.sh`` takes the lock itself, once it has found that a stage has to run (``de1789c``, after
release 1.2). On this run's build folder, with the lock held by another process, the released Makefile's ``make gds``
was still waiting on A0's detailed route when it was stopped after 300 s. With the change, ``make gds``, ``make b0``
and ``make grade-gds`` found every stage up to date in 7, 3 and 2 s, and a stage that had to run waited for the lock
and ran once it was free. A whole ``make signoff`` has not been run with the change.

The machine's used memory, sampled once a minute, was at most 29.6 GB, during A0's detailed route beside the grade's
tree stage.
