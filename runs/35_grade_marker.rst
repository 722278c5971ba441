1.2 GHz grade: 8 ps hold margin, stopped on a router marker
============================================================

Runs 35 and 37 ran the grade's repair stage again on run 33's detailed route database, with every stage before it
taken unchanged by its stamps, and with the settings of run 34's finding: the constraints read after the parasitics
(``ECO_SDC_ON_WIRES=1``), an 8 ps hold margin and a 6 ps target for each round. Both stopped in the stage, on the
same three router markers, and neither reached sign-off.

Run 35
------

The clock round repeated run 33's. The first repair round took out 2,054 hold buffers (150.0 um²), added 199 cells
and routed 2,172 nets again. Its timing read hold at FF at +6.6 ps, above the 6 ps target, but the router had left
three markers that were not in the stage's input, so a second repair round followed. It added 12 hold buffers and
ended at +7.9 ps:

.. code-block:: text

    router markers after each iteration: 271, 79, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3
    new marker: Lef58EolKeepOut on M2, net:net58811, (68.4590, 22.8240) - (68.4880, 22.8420)
    after, slow: setup 10.3 ps (TNS 0.0), hold 26.4 ps (TNS 0.0), ...
    after, fast: setup 155.8 ps (TNS 0.0), hold 6.6 ps (TNS 0.0), ...
    (second repair round)
    router markers after each iteration: 35, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3
    after, fast: setup 155.8 ps (TNS 0.0), hold 7.9 ps (TNS 0.0), ...
    Error: eco.tcl, 935 eco: the last round left 3 router markers that were not in the stage's input

.. list-table:: The stage's figures (ps), on its own extraction
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - After
     - Setup SS
     - Hold SS
     - Hold FF
     - Added
     - Removed
     - Nets routed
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
     - 5
   * - first repair round
     - +10.3
     - +26.4
     - +6.6
     - 199
     - 2,054
     - 2,172
   * - second repair round
     - +10.3
     - +26.4
     - +7.9
     - 12
     - 0
     - 24

The markers lie between the output wire of ``load_slew58830`` (``BUFx2``, 68.202 to 68.472 um) and the M2 pin of
the scan flop ``u_line_dir.gen_line[1].tag_q[9]`` that it abuts, whose name the marker gives as its other source.
Neither cell could move, since the stage legalizes only new and resized cells, and rip-up of the net gave the router
no other access.

Run 37
------

The first guess was that a new cell had been legalized against the flop, so each added cell got one free site on
either side. The first repair round padded its 209 added cells, whose total displacement grew from 108.2 to 152.6 um,
and the same three markers came back. The database showed why: ``load_slew58830`` was already in the global route
stage's database, and the round had only changed its net, ``net58811``, where it took the hold buffer
``hold57131`` out and joined the net to ``tag_q[24]/SI``. The router therefore routed the net anew between two
fixed cells. The same round also left ``l2_wr_data[27]`` without a wire, as in runs 28 and 31, which its routing
session of its own routed (review row R25). The run was stopped in that session.

Fix
---

The padding was taken out. With ``ECO_MARKER_MOVES=1``, a round that follows one with new markers moves the cells of
each marked net that lie within 0.5 um of the marker, the marker's own cell excepted, and legalizes them with a free
site on either side; their nets are routed again. A trial on run 37's placed database, with only the buffer movable
and padded, put it one site to the west (68.148 to 68.418 um). B0 and the grade set it. A0 does not, and its rounds
leave no marker. Run 38 is the grade with it.
