Run 49: the drain decided from registers
========================================

Runs 46 and 47 showed that the RTL changed after the freeze misses two targets that the frozen RTL met: A0's
utilization (58.3% against 54%) and the grade's period (-31.4 ps at SS in the repair stage). The limiting paths of
both ran through the line directory's drain: from the front line's index and time stamp through the age compare,
the lookups of the front line's fill, read, buffered and complete flags, the drain decision, and then the updates of
the sector states, the job queue and the age queue, all in one cycle. The grade's worst path had 29 cells and 704 ps
of cell and wire delay at SS (run record "Runs 47 and 48").

The change keeps every cycle at the ports and moves the decision's inputs into registers:

* ``1d0dbf2``: the due test (age against the timeout, queue length against the watermark, free line, full-directory
  rule) and the front line's fill and read flags are computed in the cycle before, for the line that the queue will
  hold at its front, and registered (``due_q``, ``front_fill_q``, ``front_read_q``). The ingress hands the line
  directory the timeout and watermark that its registers will hold after the edge.
* ``5d9bc1e``, ``44ac2f4``: the age queue holds its oldest line in slot 0 and moves up a slot on each drain, so the
  front line and the line behind it are registers. The 66-slot ring with head and tail pointers, and its two read
  ports, are gone. The front line's buffered and complete flags are registered a cycle ahead, corrected for the write
  that lands from W2 at that edge, so a drain without a byte-valid read classifies from registers.
* ``f91031a``: the late terms (the miss table's release, the landing write's own read flag, and W1's pushes) are
  applied after the lookups, and the four queue lengths that one edge can leave are compared with the watermark
  before the drain and the pushes pick one. The two free slots behind the last line are written in every cycle.

Verification
------------

Each step was simulated with the locked bench's twelve runs, and with the ``random`` and ``hot`` runs at seeds 4 to
13, against the RTL of ``95dbdf3``, with a trace of every port (and of the drain's pop) at every rising edge. The
traces are identical in every run, so the change is invisible at the ports in these runs. A trace comparison with one
deliberate error in the read-flag term showed differences in five of six runs tried. The four-state reset simulation
passes. ``make ci-function`` at ``f91031a`` passed lock, design, bench (15 items), coverage (100% of lines and branches)
and mutants, with three survivors that the change brought in. Each changes the drain in a one-cycle window that no
locked bench run reaches:

* ``config_write`` stuck at 0 in the next timeout of ``wmu_ingress``: a new timeout reaches the drain a cycle late.
* ``front_reread[3]`` stuck at 0 in ``front_read_next``: a partial write landing on a buffered sector of the next
  front in the cycle before its drain does not set the front's read flag for that drain.
* ``states[s] == SECTOR_EMPTY`` stuck at 1 in ``flags_ahead``: a write landing on a WANTED or COMPLETE_PENDING sector
  of the next front reads as making it buffered.

The extra bench ``tests/wmu_drain_timing_tb.sv`` was written from the interface specification for these windows. It
checks the exact edge of ``fill_req_valid`` for a line drained by age at timeouts 0 to 37, and after a packet changes
the timeout or watermark while a line waits (the drain in the cycle that ends at the later of ``p+3`` and
``q+max(T,3)``), ``fill_req_sectors`` when a second partial write to a buffered sector lands one to three edges before
its line's drain, with the line at the front or behind another, and the fill of a line drained again while one of its
complete sectors waits behind a busy bank, with every ``l2_wr`` transfer held to a bank model. It passes on the RTL
(79 cases, about 4,500 cycles) and failed on each of the three survivors, on each bit of ``front_reread`` and
``second_reread``, and on the same stuck condition in the next watermark. The same condition stuck at 1 in the
complete-flag term alone passed, because that term counts only for a sector already read as buffered. With both extra
benches, ``signoff run --only design,bench,mutants`` caught every mutant of the draw, and the locked bench alone
caught 26 of 30, the check's bar.

Placement
---------

``make place`` and ``make grade-place`` in a fresh clone, after each step, against run 46's placement of the same
outline, pins and flow. Slacks are at SS with placement parasitics and ideal clocks, from the flow's report.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Placement
     - A0 WNS / TNS
     - A0 cells, utilization
     - Grade WNS / TNS
     - Grade cells, utilization
   * - run 46 (``95dbdf3``'s RTL)
     - -27.6 ps / -3.42 ns
     - 11,005.8 um2, 54.5%
     - -160.1 ps / -102.6 ns
     - 11,542.4 um2, 56.4%
   * - ``1d0dbf2``
     - -187.1 ps / -9.06 ns
     - 11,161.1 um2, 55.0%
     - -328.7 ps / -144.5 ns
     - 11,756.8 um2, 57.1%
   * - ``5d9bc1e``
     - -44.4 ps / -10.9 ns
     - 11,075.2 um2, 54.7%
     - -153.7 ps / -115.4 ns
     - 11,682.5 um2, 56.9%
   * - ``f91031a``
     - -19.6 ps / -0.21 ns
     - 11,024.2 um2, 54.5%
     - -120.8 ps / -65.4 ns
     - 11,573.4 um2, 56.5%

The first step alone made things worse: its new paths went from the ring's head pointer through the 66-way read of
the slot behind the front and a 64-way lookup into the new registers. At ``f91031a`` the line directory's drain paths
have left the worst lists. A0's worst paths are the return unit's lookup into F2 and the miss table's candidate:

.. code-block:: text

   start unit -> end unit                   endpoints   worst ps  stages  worst path
   u_return -> u_return                            4      -19.6      19  u_return.lookup_id[6]$_DFF_P_/QN -> u_return.f2_line_address[4]$_DFF_P_/D
   u_miss_table -> u_miss_table                   16      -12.0      21  u_miss_table.candidate_index_q[1]$_DFF_P_/QN -> u_miss_table.entry_requested_q[5]$_SDFFE_PP0P_/D
   u_return -> u_line_dir                          7       -7.6      22  u_return.count_q[0]$_SDFF_PP0_/QN -> u_line_dir.due_q$_SDFF_PP0_/D

The grade's worst paths start at the beat's miss-table lookup in F1 and reach the W2 hold for a write that meets the
beat's read, and from there the line states, the queue count and the ingress; about half of their delay is wire
buffering between the north and south bands. The front line's tag lookup into the miss-entry request and the job
queue's head follows at -89.6 ps.

.. code-block:: text

   u_return.lookup_id -> u_line_dir.line_full_q                                          240     -120.8     -14534.0
   u_return.lookup_id -> u_line_dir.line_state_q                                         512     -113.9     -35305.8
   u_return.lookup_id -> u_line_buffer.u_data                                             27     -110.9       -894.4
   u_line_dir.drain_line -> u_line_dir.complete_line_address                              33      -89.6      -1847.9

Cell area
---------

``scripts/area_by_kind.tcl`` sorts the cells of a database by kind. Run 46's A0, after placement and as signed off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (um2)
     - run 46, placed
     - run 46, final
     - ``f91031a``, placed
   * - registers and clock gates
     - 4,348.0
     - 4,351.9
     - 4,321.3
   * - synthesized logic
     - 5,195.6
     - 5,199.9
     - 5,194.0
   * - placement buffers (``place``, ``load_slew``, ``wire``)
     - 1,365.3
     - 1,465.5
     - 1,412.1
   * - port buffers
     - 96.9
     - 96.9
     - 96.8
   * - clock tree, with the gates' clones
     - 0
     - 444.1
     - 0
   * - hold buffers
     - 0
     - 511.0
     - 0
   * - repair buffers (``rebuffer``, ``clone``)
     - 0
     - 15.4
     - 0
   * - total, without taps
     - 11,005.8
     - 12,084.8
     - 11,024.2

Run 46 grew by 1,079 um2 from placement to sign-off, and 955.1 um2 of that are the clock tree with its gates' clones
(444.1 um2) and the hold buffers (511.0 um2); timing repair after placement added little. At ``f91031a`` the 11,771
registers with their clock gates and the placement's buffers fill 5,733.4 um2 before the tree. The change of this run
therefore mends the setup paths but leaves A0 near 54.5% at placement, where the RTL frozen at ``b3de2c5`` had room
for the tree and the hold buffers inside 54%. The utilization rows stay in the pending list.

A0 after the tree and global route
----------------------------------

A0 of ``f91031a`` went through the tree and global route stages. After the tree's repair it read +5.3 ps of setup and
+27.3 ps of hold at SS (run 46: -6.1 ps and +29.7 ps), and global route ended its repair at -17.6 ps (TNS -0.11 ns)
at SS and +5.4 ps of hold at FF (run 46: -12.1 ps, -0.06 ns, -1.7 ps), with no overflow. The cell area at global route
is 12,416.2 um2, 186.4 um2 more than run 46's at the same stage, so this layout will not meet 54% either:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - At global route (um2)
     - run 46
     - run 49
   * - clock tree and gate clones
     - 443.2 (2,133 and 530 cells)
     - 540.9 (2,761 and 652 cells)
   * - hold buffers
     - 659.1
     - 712.9
   * - placement buffers
     - 1,464.1
     - 1,536.7
   * - registers, gates and logic
     - 9,551.8
     - 9,522.9
   * - port and repair buffers
     - 111.7
     - 103.0

The tree's balancing added 1,532 buffers against run 46's 918, because its latest group ended at 355.1 ps before
balancing against 343.5 ps, and every group is padded to within a buffer of the latest. Two findings for the next
attempt on utilization came out of this stage:

* The hold repair of the tree stage put 9,540 buffers (699.8 um2) into this layout, 4,450 of them (324.4 um2) on scan
  shift paths into scan inputs and 4,859 (354.2 um2) on functional paths. The same repair, run again with the same
  15 ps margin on the stage's own result with those buffers taken out, needed 3,769 buffers (274.9 um2) to reach
  +15.0 ps at SS. The cause of the difference has not been traced.
* In that repeat, the library's hold buffers (``HB1xp67`` to ``HB4xp67``, excluded with every ``xp`` cell by the
  platform's don't-use list) gave the repair ``HB4xp67``, about 50 ps for 0.102 um2 against 19 ps for 0.073 um2 of
  ``BUFx2``, and 1,616 cells (164.6 um2). It left one scan enable input 11.1 ps short in test mode, which ``BUFx2``
  repaired, so a second pass with ``BUFx2`` would be needed.

Hold repair with the library's hold cells
-----------------------------------------

``020c46a`` lets the hold repair of the tree, global route and repair stages use ``HB1xp67`` to ``HB4xp67`` first and
``BUFx2`` after them. A trial on run 49's placement, with the same scripts but for their comments, gave at global
route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - A0 at global route
     - run 49
     - ``020c46a`` trial
   * - setup after the stage's repair, SS (ps / ns)
     - -17.6 / -0.11
     - -16.7 / -0.69
   * - hold after the stage's repair, SS / FF (ps)
     - +25.4 / +5.4
     - +28.2 / +4.8
   * - hold buffers (um2, cells)
     - 712.9, 9,716
     - 572.8, 5,627
   * - cell area (um2), utilization
     - 12,416.2, 59.5%
     - 12,271.2, 59.0%

The hold cells save 140.1 um2, half a point of utilization, and cost setup TNS that the repair stage must take back.

Run 50: A0 with the hold cells
------------------------------

Run 50 is A0 of ``f91031a`` with the scripts of ``020c46a`` (``make gds`` in a fresh clone on run 49's placement),
and ``make signoff-level SIGNOFF_FLAGS=--record`` on it. Stage times: tree 659 s, global route 905 s, detailed route
2,232 s with no router violation, repair stage 2,792 s in three rounds, final 129 s. The repair stage ended at +4.9 ps
of setup at SS with no negative slack, +17.4 ps of hold at SS and +3.2 ps at FF, no pin over the slew limit, and a
worst clock-net slew of 73.2 ps on its estimates; its hold buffer removal took out 1,481 of 5,627 buffers (150.1 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - A0, final (um2)
     - run 46
     - run 50
   * - hold buffers
     - 511.0
     - 428.7
   * - clock tree and gate clones
     - 444.1
     - 544.4
   * - placement buffers
     - 1,465.5
     - 1,531.8
   * - cells, utilization
     - 12,084.8, 58.3%
     - 12,133.0, 58.5%

Sign-off did not pass. Slack (42 items), electrical, parasitics, corners, LVS, DRC, IR drop, grid, macros, placement,
power, bench, coverage and mutants passed, and structure, crossings, equivalence, the RTL comparison and gate-level
simulation failed on one cause:

.. code-block:: text

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_line_dir.gen_line[35].u_gate_line.u_icg_clone5.CLK
   fail clocks: 2 of 11771 registers' clocks and edges differ from the synthesised netlist: u_line_dir.gen_line[35].tag_q[18], u_line_dir.gen_line[35].tag_q[19]
   fail final/test=random,seed=1: fails from seed2, ones: BENCH FAIL: 373 errors in random

The clock pin of one clone of a line's tag clock gate has no net in the tree stage's own database already, so two tag
registers are unclocked, and the gate-level runs fail from random and all-ones starts. Run 46's tree stage, with the
same script but for the hold repair, left no such pin. The cause in the tree stage (cloning, balancing or the tree
builder) has not been traced, and the RTL comparison's 131 undecided registers were not separated from it. The
project's own checks after sign-off had not finished when this record was written.

Status
------

Run 49's A0 was routed with no router violation, and its repair stage was stopped in favour of the hold cells. Its
grade ended the tree stage at -38.8 ps of setup at SS (TNS -0.47 ns) against run 46's -31.3 ps (TNS -1.72 ns), with
the same design area (17,547 against 17,536 um2 with the register files and taps). The grade's worst paths after the
tree run from the return port's skid count through the F1 admission and the W2 hold into the enables of the
ingress skid buffer's clock gates, which are clocked a level above their registers; the drain is no longer among
them. Its global route stage was stopped before its end. A0 and the grade of ``f91031a`` with the hold
cells of ``020c46a`` were then started from the tree stage in a fresh clone on run 49's placement (run 50). The grade
of run 50 was in its tree stage when this record was written.
