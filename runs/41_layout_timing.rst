Runs 41 to 43: layout of the repaired RTL
=========================================

Run 41 took A0 from ``68db6bf``, the first RTL that passed the new bench checks, through the flow in a fresh clone
(``make signoff``). At detailed placement it read 302 ps short at SS, with 2,531 failing endpoints inside the line
directory, and was stopped there.

.. code-block:: text

   start unit -> end unit                   endpoints   worst ps  stages  worst path
   u_line_dir -> u_line_dir                     2531     -302.0      35  u_line_dir.drain_line[0]$_DFF_P_/QN -> u_line_dir.queue_stamp_q[679]$_DFF_P_/D
   u_return -> u_line_buffer                      21      -76.1      22  u_return.lookup_id[6]$_DFF_P_/QN -> u_line_buffer.u_data_w3_s1.u_macro/raddr_in[5]
   u_line_dir -> u_return                         31      -73.3      23  u_line_dir.job_head_q[1]$_SDFF_PP0_/QN -> u_return.f2_line_address[23]$_DFF_P_/D

The worst path started at the front line's index, looked up the line's sector states and complete flags to decide
whether the drain would add a complete job, then decided the drain, the push of the drained line at the tail and the
write enables of the 64 by 17 stamp flops behind a buffer tree. The job queue's head index went through two lookups,
the queue and the line's tag, into F2. The synthesized cells had grown by 1,117.9 um2 (13,175.9 against 12,058.1 um2
with the register files, 11,691 flops against 10,710).

The fixes of ``87400be``: the age queue has two spare slots, so the two tail slots are free and are written in every
cycle, and only the tail pointer follows the drain; every drain waits for room in the job queue, so the drain no longer
looks up the front line's complete sectors; the complete flags clear on the drain of their line; the head of the job
queue and its tag are registers; and a complete sector of a line with a queued direct write waits at F1, which takes
the compare of the front line's tag out of the drain. Run 42 took that RTL through ``make place``:

.. code-block:: text

   start unit -> end unit                   endpoints   worst ps  stages  worst path
   u_miss_table -> u_miss_table                   26      -53.0      22  u_miss_table.candidate_index_q[0]$_DFF_P_/QN -> u_miss_table.entry_requested_q[5]$_SDFFE_PP0P_/D
   u_line_dir -> u_line_dir                     1049      -32.0      25  u_line_dir.drain_line[0]$_DFF_P_/QN -> u_line_dir.line_state_q[369]$_SDFFE_PP0P_/D
   u_return -> u_line_dir                         26      -28.4      22  u_return.lookup_id[8]$_DFF_P_/QN -> u_line_dir.line_state_q[4]$_SDFFE_PP0P_/D

Its worst path ran from the fill request candidate's line index through that line's sector states. ``bcd594b``
registers the flag of a line with an unread complete sector, a cycle late, which the fill pipeline's compares cover.
Run 43 is ``make signoff`` from a fresh clone of ``bcd594b``. Its A0 reached the repair stage after detailed routing,
which stopped:

.. code-block:: text

   after timing repair, slow: setup -14.1 ps, TNS -27.8 ps, hold 25.2 ps
   eco: before, slow: setup -27.4 ps (TNS -62.3), hold 13.7 ps (TNS 0.0), hold with test controls free 13.7 ps, pins over the slew limit 9
   eco: before, fast: setup 183.5 ps (TNS 0.0), hold 5.6 ps (TNS 0.0), hold with test controls free 5.6 ps, pins over the slew limit 5
   eco: cells added 8, removed 0, resized 0, swapped to the other Vt 0, moved 0 (0.000% of 96068 cells), moved without a new master 0
   router iteration 0: 65 markers, 65 not in the stage's input, at 368 s
   [ERROR DRT-1231] Pin u_line_dir.line_full_q\[17\]$_SDFF_PP0_/SI does not have access point
   Error: eco.tcl, 861 DRT-1231

The detailed route itself left no router violation. The repair stage's first round split four clock nets (8 buffers)
and routed the changed nets again, and the router then found no access point for the scan input of a complete-flag
register that the round had not moved and that has no neighbour within 0.2 um in its row. The cause was not traced in
this run, so A0 has no final database, and B0 and A0's sign-off did not run. The grade went on beside it.

The RTL of run 43 differs from ``ebe1373`` only in how the complete flags are written (a combinational block, which
Icarus elaborates), which gives the same logic.

.. list-table:: A0 after placement, the flow's report (figures.txt)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 41 (``68db6bf``)
     - Run 42 (``87400be``)
     - Run 43 (``bcd594b``)
   * - Setup WNS at SS, placement / global route
     - -302.0 / -344.1 ps
     - -53.0 / -68.8 ps
     - -55.8 / -83.5 ps
   * - Setup TNS at SS, placement
     - -670.8 ns
     - -13.5 ns
     - -4.0 ns
   * - Hold WNS, placement
     - +8.6 ps
     - +8.9 ps
     - +8.8 ps
   * - Cells, flops
     - 78,722, 11,693
     - 77,848, 11,780
     - 77,819, 11,844
   * - Cell area, utilization
     - 11,077.8 um2, 54.7%
     - 10,990.0 um2, 54.4%
     - 11,023.7 um2, 54.5%
   * - SLVT share
     - 6.2%
     - 3.7%
     - 5.6%

The figures are the flow's report after detailed placement, with the global route's slack beside it. The project's
floorplan check read 53.2% at global placement in run 43 and in CI, against 54%.
