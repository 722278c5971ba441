1.2 GHz grade: repair stage with a 6 ps hold margin
===================================================

Run 28's grade failed sign-off's hold check at FF by 1.1 ps on 35 input paths from ``l2_rd_data`` into
``u_return.gen_port[1].entry_second_q``, while the repair stage's last round had read +2.5 ps with its 3 ps margin.
The stage's hold margin for the grade went to 6 ps, and the stage ran again on run 28's detailed route database, with
every stage before it taken unchanged by its stamps. ``signoff run --only slack,routing,lvs,parasitics,electrical``
then judged the result. DRC, IR, the clock checks and the own scripts were not run on it.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Layout
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - run 28, margin 3 ps
     - +10.3
     - +111.0
     - +155.7
     - +13.4
     - +4.8
     - -1.1
   * - margin 6 ps
     - +10.2
     - +110.8
     - +155.3
     - +20.3
     - +8.5
     - +0.8

Slacks are in ps, sign-off's, for func mode; shift has the same hold figures. The stage's last round read +10.2 ps of
setup at SS and +4.7 ps of hold at FF, so sign-off read hold 3.9 ps worse than the stage, as in run 28. Round 2 took
out 2,055 hold buffers and added 146 cells (91 in run 28). No pin is over 70 ps; the worst is 65.8 ps at SS.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 228 s
    FAIL  routing      5 of 6 items passed, 456 s
    FAIL  lvs          6 of 7 items passed, 166 s
            fail opens: 1 of 90193 nets open: l2_wr_data[27] (output41446/Y on M1 at 47.664 133.074 um does not reach port l2_wr_data[27])
    FAIL  parasitics   0 of 3 items passed, 228 s

The repair stage's second round left ``l2_wr_data[27]`` without a wire again, as in run 28, although neither its
driver ``output41446`` nor its pins changed: the stage did not take the net's wire out, so the router did. The script
that ran was the one before the stage stopped on such nets, so it passed. A likely cause is that the router's rip-up
near markers takes the wire of a net that has no guide from the incremental global route; this is not confirmed. The
hold margin of 6 ps stays in the grade's settings, and the lost net stands in the pending list.
