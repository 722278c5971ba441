1.2 GHz grade: the net that the router left without a wire
===========================================================

Runs 28 and 31 left ``l2_wr_data[27]``, from ``output41446/Y`` to its pin on the north edge, without a wire after the
grade's first repair round (review row R25). This run found where the wire is lost, gave the repair stage a routing
session for such nets, and judged the result with the grade's whole sign-off run. Both attempts ran in a clone at
``a9a89de`` on run 28's grade databases up to ``detail_route.odb`` (byte-equal to run 28's), which the stamps took
unchanged; the repair stage ran at 12 threads as in the flow.

Where the wire goes
-------------------

A first attempt ran the stage with a probe script, not committed, that printed the net's state at each step and kept
each round's placed database. The net had its wire, its 7 global-route guides and its two pins (``output41446/Y`` and
the port) at the start and end of the repair part, it was not among the 1,754 nets that repair took out to route again,
and it still had its wire when the routing part read the database. After the router's last step it had none:

.. code-block:: text

    eco: PROBE route start: wire yes guides 7 pins output41446/Y
    eco: router markers kept in the stage's input: 0
    eco: PROBE route after step_end: wire none guides 7 pins output41446/Y
    eco: router markers after each iteration: 244, 83, 0
    eco: signal nets with two or more pins and no wire: 1
    Error: eco.tcl, 792 eco: nets left without a wire: l2_wr_data[27]

So the detailed router itself took the wire up and did not route the net again, and it reported neither a marker nor a
message for it. The net's routed wire in ``detail_route.odb`` climbs to an M6 piece at y = 139.28 um to reach its M5
pin, above the guides, which end on M5. The round's first iteration left markers within 0.3 um of it: a short and
end-of-line keep-outs between ``l2_wr_data[55]`` and ``l2_rd_data[54]`` on M4 at (47.8 to 48.0, 139.25) um. Which
step of the router drops the wire was not traced further; the router's source was not read.

The change
----------

The repair stage's routing part (``flow/eco.tcl``) still counts the signal nets with two or more pins and no wire
after the router. When it finds one, it writes the database without fillers, and the stage runs a routing session of
its own on it, which routes such nets from their guides in its first iteration, as it does for the nets that repair
adds. The stage stops, naming the nets, if one is still open after that session. A0's and B0's rounds in run 28 left no
such net, so their path through the stage is the one they took before. The stage's stop was seen to fail on run 28's
grade database (run 31's record) and in this run's first attempt above, and it now follows the second session.

.. code-block:: text

    eco: round 2 (repair) on eco.round1.odb
    eco: part repair: 200 s, peak memory 3551 MB
    eco: part route: 648 s, peak memory 24346 MB
    eco: round 2: 1 nets left without a wire, routed in a session of their own
    eco: router markers after each iteration: 23, 0
    eco: signal nets with two or more pins and no wire: 0
    eco: nets routed before whose wires the router changed: 10 of 90190
    eco: part route: 345 s, peak memory 24233 MB

The stage read the same timing as in run 31 after its second round: setup +10.2 ps at SS, hold +4.7 ps at FF, no pin
over the slew limit.

Sign-off
--------

``make grade-signoff-level`` ran the whole ``signoff run signoff/wmu_1200.toml`` (without ``--record``), then
``check-routed`` and the scan flush. The clone had no A0 build, so the frozen check stopped on the missing A0
database; ``signoff run --only frozen`` then ran again with run 28's A0 ``final.odb`` in its place, and passed (4 of
4).

.. code-block:: text

    FAIL  lvs          7 of 8 items passed, 199 s
            fail pending/opens: nothing fails under the pending row wmu_1200:lvs:opens: remove the row
    FAIL  parasitics   3 of 4 items passed, 264 s
            fail pending/*: nothing fails under the pending row wmu_1200:parasitics: remove the row
    PASS  slack        42 of 42 items passed, 265 s
    FAIL  routing      6 of 7 items passed, 568 s
            fail pending/opens: nothing fails under the pending row wmu_1200:routing:opens: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wmu_1200: run once with --record, and commit it
    SIGNOFF FAIL wmu_1200 (not signed off): 25 passed; failed: frozen, routing, lvs, parasitics, record; not applicable: antenna, rebuilt, levels, faults

Routing, LVS and parasitics failed only on their pending rows, which no longer had anything to cover, and those rows
are removed. The record check needs the grade's rows in ``runs/signoff.csv``, which only a run with ``--record``
writes; the grade has none yet. Every other check passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off, func
     - SS
     - TT
     - FF
   * - setup (ps)
     - +10.2
     - +111.5
     - +155.8
   * - hold (ps)
     - +21.1
     - +9.2
     - +1.3
   * - worst transition (ps, limit 70)
     - 65.8
     - 58.3
     - 59.8
   * - insertion / skew (ps, check-routed)
     - 325.4 / 49.1
     - 252.9 / 40.7
     - 213.5 / 36.6

Shift setup is +4,483.3 / +4,607.6 / +4,674.1 ps, and shift hold equals func hold. IR drop is 1.26% on VDD and
1.21% on VSS at 179.1 mW; port skew 23.7 ps at SS; worst clock-pin slew 44.2 ps; DRC 0 judged markers, 0 router
markers; 545,641 um of wire. ``check-routed``: hold buffers 7.56% of cell area (878.1 um2), SLVT 10.65% of cells,
cell area 11,613.8 um2, and utilization 56.6%, which fails the 54% target and stays in the pending list as
``utilization-wmu_1200``. The scan flush passed: 16 chains, 10,707 flops, 2,220 clocks.

Memory of a sign-off run
------------------------

A sampler of the machine's used memory every 10 s read at most 23.5 GB while the sign-off run was the only job; the
repair stage's routing parts read 24.3 GB in the stage's own log, and run 28's detailed routing of the grade 28.3 GB.
Two of these together do not fit in 48 GB, so ``make signoff``, which now builds the grade beside A0 and B0, lets
detailed routing, the repair rounds and the sign-off runs take one lock and run one at a time.

The picture ``runs/grade_routed.png`` is this run's routed grade, drawn by ``make picture`` with
``PICTURE_LAYERS="M6 M7"`` on its ``final.odb``.
