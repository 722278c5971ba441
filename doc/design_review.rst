Paihia-WMU design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and who had only the requirements and
the plan. They worked concrete cases through it, recomputed its budgets and reported only the faults they could show,
each with a failing case. The plan was corrected for every finding, and the specification describes the corrected
design. A later change to the architecture is reviewed in the same way.

Each serious finding is covered by a testbench run (``+test=NAME``), a Murphi model run by ``make model``, or a flow
run. The twelve bench runs pass on the RTL through ``signoff run --only bench``, both Murphi models pass, and the
four-state reset simulation passes. The flow has run from a clean checkout to a routed layout that passes the sign-off
command and the project's own scripts (run record "Clean checkout with the repair stage"), and each row that rests on
a later run says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Partial write P to line A allocates a line in W2 while write Q to line A is in W1. Q misses the directory, goes
       direct or takes a second line, and a later fill lays P's older bytes over Q in the bank.
     - serious
     - W1 compares and updates the directory in one stage. A hit in the directory or in a live miss entry blocks the
       direct path.
     - ``back_to_back``, ``wmu_messages.m`` and ``wmu_pipeline.m``. The models follow the rules of the RTL and pass
       (3,209,345 and 2,502,545 states, 185 s and 108 s with three threads). ``back_to_back`` passes.
   * - R2
     - Write N sets its valid bits by a read-modify-write at the edge where write N+1 reads the same word, so N+1 reads
       an unknown word and completeness or N's bytes are lost.
     - serious
     - Valid bits are set through the bit mask with no read. The first write to an empty sector writes the whole field.
       Completeness is judged at drain or by a full-mask write.
     - ``back_to_back`` (sectors completed by consecutive writes), with the macro model returning an unknown word on a
       same-word read and write. Passes.
   * - R3
     - A write landing at the edge of F1's read makes the read word unknown, and one reaching F3 is folded after the beat
       has entered the encoder.
     - serious
     - Merge window from ``e1`` to ``e3``. A write meeting a read of its word waits one cycle. Every write landing in
       the window is folded at its landing edge.
     - ``merge`` (write offsets from before F1 to after F4) and ``wmu_pipeline.m``. The model follows the rules of the
       RTL and passes (2,502,545 states in 108 s). ``merge`` passes.
   * - R4
     - A write's valid read in W2 and a beat's read in F1 need the single read port of one valid macro in one cycle,
       so neither the throughput nor the 7-cycle bound holds.
     - serious
     - F1 owns the read ports. Writes need no read. Drain and complete reads use cycles that F1 leaves free.
     - ``workload`` (ingress and egress figures) and ``back_to_back`` (fills with partial writes to sectors 0 and 1).
       Passes.
   * - R5
     - Both return ports stream four beats each, and round robin behind the skid buffers delays the fourth beat to 9
       cycles. A stream of direct sectors can also hold a beat at the encoder.
     - serious
     - At most one return ready is high per cycle, chosen a cycle ahead. The fill pipeline goes first at F4 and F5. The
       bound's only condition is a free bank.
     - ``ports`` (both ports and direct writes streaming), goal ``bench_fill_to_l2_max_cycles`` at most 7. Passes.
   * - R6
     - Reset in mid-traffic with readies and ``fill_req_valid`` still high at the reset edge, so transfers are accepted
       and then cleared. A beat requested before the reset returns into a reused entry.
     - serious
     - Ready and valid outputs are held low during reset. The slice resets its return logic with the block. Beats for
       entries that are not live are dropped.
     - ``reset`` (each interface busy at reset, and an access in the first cycle after it) and the four-state reset
       simulation. Both pass.
   * - R7
     - Registers behind a closed clock gate never see the synchronous reset, so ECC enable stays 0 and stale lines hit.
     - serious
     - The synchronized reset is ORed into the enable of every gate whose registers have a reset value.
     - ``reset`` (configuration changed, reset, reset values checked by the first accesses) and the four-state reset
       simulation. Both pass.
   * - R8
     - ECC is turned off while a fill is outstanding. Its beat with a single-bit error is not corrected and is written
       with fresh check bits.
     - serious
     - ECC enable is stored in each miss entry at the edge where its fill request transfers.
     - ``ecc`` (ECC turned off with fills outstanding and single errors injected) and ``config``. Passes.
   * - R9
     - A double error in a word that buffered bytes replace entirely still poisons the word.
     - serious
     - Only words with at least one byte from the beat are poisoned.
     - ``ecc`` (double errors in fully and partly written words). Passes.
   * - R10
     - ``l2_bank_free`` and ``fill_req_ready`` registered at the pin. The block learns of a transfer a cycle late,
       repeats or skips a word, and delivers at most 500 sectors per 1,000 cycles.
     - serious
     - Both inputs drive the load enables of their output registers directly, with 518 ps and 483 ps of budget.
     - ``workload`` (egress figure) and ``bank_toggle`` (both inputs toggling every cycle). Passes.
   * - R11
     - The outline sized from the RTL-freeze netlist. Scan flops, taps, hold buffers and the tree add about a third, so
       the routed layout reads 59 to 68% against 54%.
     - serious
     - The outline is fixed at RTL freeze from the routed area of the first full pass. The first floorplan is about
       201 x 134 um.
     - First full pass: its global-routed content (15,148.8 um², 56.3% of the first core) fixed the outline at
       freeze, 208.98 x 139.32 um. The frozen RTL reads 53.0% at global route (``scripts/check_floorplan.tcl``). The
       die area goal stands in the locked limits. Routed, run 16 read 53.0% and run 19 54.2%, over 54% by the 300 um²
       of hold buffers that the tree stage's 15 ps margin added. That miss is open in the pending list.
   * - R12
     - An M9 mesh at the drop-derived pitch of about 30 um misses the 8.4 um supply stripes of some macros.
     - serious
     - One VDD and one VSS M9 strap across each macro, found by query, besides the mesh.
     - CI flow through global placement (unconnected supplies), then the sign-off macro and grid checks on the first
       full pass. The CI check passes at every landing; the sign-off checks wait for a routed layout.
   * - R13
     - A hand-built trunk leaves about 100 gated branches unbalanced, and the tree builder puts the macros on a tree of
       their own, clocked early.
     - serious
     - The tree builder builds the whole tree from the pin. Macro clock pins are moved onto the register tree after
       it.
     - ``scripts/check_clock.tcl`` over every flop and macro clock pin at each corner. The first tree gave 423.3 ps of
       insertion at SS, so the clock gates were taken to the leaves of the tree: 338.2 ps and 27.3 ps of skew at SS at
       global route on the frozen outline, macro clock pins among the latest sinks. Routed (run 19), on the extracted
       layout: 318.4 ps and 44.1 ps of skew at SS, 209.7 and 31.5 ps at FF, register files from 287.6 to 308.4 ps at SS.
   * - R14
     - The B0 limit of 70 ps applies to clock nets, and B0 may not add clock buffers or move the macro clock tap, so a
       tree built to 90 ps can fail B0 with no legal fix.
     - serious (raised as minor)
     - A0 holds every load of a clock net to 70 ps at SS, decides any macro clock tap, and leaves room for B0's hold
       buffers beside the macro inputs. The tree builder covers its buffers' outputs. A0's repair stage splits any
       clock net with a load over 60 ps between its driver and a copy of it (specification, "Clock tree").
     - The own clock check read only the register clock pins (57.5 ps at SS on run 19). Read at every clock-net load
       it fails run 19 at 83.7 ps at SS, on three nets of the fourth stage. Wider wires on them broke the kit's
       rectangle rule (run 20). With the split, run 21's check passes at 58.6 ps at SS, 53.7 ps at TT and 52.3 ps at
       FF, with skew 56.3 ps at SS. Run 22's B0 ECO on that layout added no clock cell, and its worst clock-net load
       read 60.1 ps at SS; B0 passed sign-off's 70 ps limit with 66.5 ps on data pins.
   * - R15
     - A watermark above 64 with a long timeout stalls a full directory for up to 65,535 cycles, and a packet lowering
       it waits behind the stall.
     - minor
     - Values above 64 act as 64, and a full directory always drains its oldest line.
     - ``config`` (watermark 0 and 127, timeout 65535, 65 lines). Passes.
   * - R16
     - The 760 ps stage budget used a typical clock-to-output. At SS an LVT scan flop gives 73 ps, so about 700 ps
       remain.
     - minor
     - The budget is restated as 700 ps with LVT flops.
     - Timing at SS after global placement in the CI flow: -16.6 ps in the run named "Miss table of 24 entries".
   * - R17
     - A W2 write and an F1 read of one sector meet at one edge with no retry stated.
     - serious, as R3
     - Fixed by the R3 fix.
     - As R3.
   * - R18
     - A stream of partial writes, one per sector, with the bank free and fills returned at once. The drain takes four
       cycles a line and reads the byte-valid words in a cycle with no beat in F1, so lines with one written sector
       deliver 231 sectors per 1,000 cycles and lines with four deliver 654. The workload's throughput window uses
       full-mask direct writes only and reports 1,000.
     - serious
     - A read flag per line, set by a write that lands on a BUFFERED sector or fills an EMPTY one with a full mask. A
       line whose flag is clear is classified from its sector states in one cycle with no read, and the drain takes a
       line per cycle. A line stays in the directory while its miss entry is live, so rule 2 is a per-line check, and a
       write in W2 waits for a beat only while its line's entry is live.
     - ``workload`` prints 1,000 sectors in and 1,000 out per 1,000 cycles in its partial-write windows over lines of
       one and of four dirty sectors, and fails when any of the four figures falls below 1,000. The project's stream
       sweep (run 40) keeps the rate for partial writes at every watermark with beats offered up to 10 cycles after
       their request, and 961 sectors per 1,000 cycles with 12. Both Murphi models with the read flag and both drain
       courses pass.
   * - R19
     - ``rst_n`` falls within a cycle while traffic runs. The synchronizer's output falls at once and reaches the
       synchronous reset inputs, the clock-gate enables and the port gates between edges. Falling just before an edge,
       it changes inside the setup window of the control flops, and an unstable ``l2_wr_valid`` or ready can reach a
       slice that is not in reset. Timing analysis does not follow the path through the clear, and RTL simulation has
       no setup window.
     - serious
     - Two plain flops after the synchronizer bring the assertion onto the clock, the first with a cycle to settle.
       ``rst_sync`` and the port gate come from the second and its twin, so the logic and the ports enter and leave
       reset at the same clock edges. ``rst_n`` reaches only the synchronizer and the first plain flop.
     - Four-state reset simulation, which fails when an output changes between edges as ``rst_n`` falls (it does on
       the earlier synchronizer) and when a ready or valid output is high once the reset has acted. ``reset`` (each
       interface busy at reset, transfers at the two edges before the reset acts, an access in the first cycle after
       it). Both pass.
   * - R20
     - At the workload's 169 mW, of which the register files draw 133 mW, a rail that ends 26 um beyond the last M9
       strap of its net drops 27 mV, and each register file stripe carries 0.59 mA along 1.9 um of M4 into a stack
       with a single V5 cut, 14 mV. The four-column rail stacks cover six M3 tracks at every rail under a strap, and
       the M8 straps' cuts stand too close to the rail stacks' (run 16).
     - serious
     - The grid is sized from the workload's power: VDD and VSS pairs at most 11 um apart from both core edges, a
       group of four straps across the middle of each register file column and of each channel, two-column rail
       stacks, four-column macro stacks and no M8 straps (specification, "Power grid").
     - Run 17: ``signoff run --only ir,grid,macros`` on run 16's cells with the new grid, 1.27% on VDD and 1.15% on
       VSS, every register file at 8.5 mV. Run 19 routed with it to zero markers, and its sign-off run passed IR
       (1.20% and 1.14%), DRC, LVS and routing.

   * - R21
     - A repair round that extracts the routed layout and routes it again in the same openroad session rewrites
       every net's wire, and the detailed router then takes up the whole block (922,443 markers after its first pass
       on run 16). Neither A0's last fixes nor the B0 ECO, which may move at most 2% of the instances, can then be
       bounded in time or kept to the changed nets.
     - serious
     - Each part of a round (extraction, repair and placement, routing, timing) is an openroad run of its own that
       reads its database from disk. Unchanged cells are locked, and only the nets of new, resized and moved cells
       and of removed buffers are routed again. The router stops once only the input's own markers are left.
     - Run 20: a round on run 19's layout routed 1,751 changed nets again, changed the wires of 282 of the other
       78,843, and moved no cell. Run 21, the stage in ``make signoff``: a clock round routed 8 nets again and a repair
       round 1,497, touching 27 and 118 other nets, with no cell moved and no marker left, in 71 minutes. Run 22's B0
       ECO ran three rounds of the same stage (3,131, 143 and 16 nets routed again, 45 cells moved). Its third round
       left three markers under the clock trunk's non-default spacing, because the stage's clean test reads timing
       and slew alone.
   * - R22
     - B0's last repair round leaves three spacing markers on the clock trunk (``net29202``, ``clknet_0_clk_regs``),
       18 to 27 nm from the VDD rail on M1 and M2 against the tree's non-default 36 nm. The router reads no taper back
       from a database, so every session after the first holds the tree's pin access to the rule's full spacing, and
       the stage's marker check, the router's standalone check, applies no non-default spacing, so the round passed.
     - serious
     - Copies of the tree's rules keep the double spacing on M4 to M7, where the clock routes, and the LEF's rule
       below, so pin access keeps the default rule that the taper gave it. B0 made them from run 24 on. Since run 44
       the flow makes them right after detailed routing, so A0's repair stage, the grade and B0 route on them. The
       repair stage judges the router's own markers against those kept in its input and stops when its last round
       leaves a new one.
     - Run 24 (release 1.1): B0's rounds left no router marker. The stage stopped on a copy of B0 with a trunk piece
       moved 2 nm toward a VSS via stack, 46 nm against the rule's 48 nm. Run 44: A0's clock round on the copies
       found 18 markers and cleared them, where run 43's, on the tree's own rules, found 65 and stopped.
   * - R23
     - In the 1.2 GHz grade a clock gate's enable is checked at the gate's own clock, about 45 ps ahead of its
       registers' after common-path pessimism, and the skid buffer's gate ``u_ingress.u_gate_first`` at the west edge
       takes its enable from ``u_return.lookup_id``, whose upper bits are captured beside the L2 read return pins at
       the north edge. The path runs about 330 um, down to the compare logic, across the die and up the west edge.
       Placement parasitics read it 27 to 37 ps better than global routing, so the tree stage's repairs and its useful
       skew judge it passing, and it ends global routing 12 to 19 ps short (run 28).
     - serious (grade)
     - The extracted wires read 28.6 ps better than global routing, and run 28's routed grade met setup at sign-off
       with +10.3 ps at SS. A wider useful-skew threshold at the tree (run 29) made global routing worse. Moving the
       five upper bits to where their fanout first branches (run 30) took the enables off the worst list at global
       route, but was not routed and is not in the flow. An RTL revision would register the enable's compare one
       stage earlier.
     - Runs 28 to 30, the grade's global route and sign-off figures.
   * - R24
     - The grade's cells fill 57% of A0's core at global route (run 28), against the outline target of 54%, since
       the outline is A0's and frozen. The threshold-voltage plan swaps in place, but hold repair with 10 ps of
       uncertainty and the setup repairs give 11,752 um² of cells at global route, against A0's 10,801 um² routed.
     - minor (grade)
     - None: the outline and pins are kept for the slot. The floorplan check's miss stands in the pending list under
       a key of its own, with its figure.
     - The grade's ``make check-floorplan`` on its routed database.
   * - R25
     - The repair stage on the routed layout takes out the wires of the nets that its repairs change and routes them
       again, and judges each routing session by router markers alone. In the grade's run 28 it left
       ``l2_wr_data[27]``, from ``output41446`` to its north pin, with no wire at all, which gives no marker, so the
       stage passed and sign-off's routing, LVS and parasitics checks failed on it.
     - serious
     - The stage had counted the net in its log (``signal nets with two or more pins and no wire: 1``). Run 32
       found that the net kept its wire up to the routing part's input and lost it inside the detailed router, with
       no marker and no message, beside new markers at the north edge; which step of the router drops it was not
       traced. Such a net now gets a routing session of its own, and the stage stops, naming it, if it is still
       open after that. In run 32 the session routed ``l2_wr_data[27]`` and sign-off's routing, LVS and
       parasitics checks passed on the grade. A0's and B0's rounds leave no such net and take the same path as
       before.
     - Runs 28, 31 and 32, the grade's sign-off; A0's and B0's routing and LVS checks in runs 23, 24 and 28.
   * - R26
     - Hold at FF inside the block keeps little margin: +2.6 ps in A0, +2.9 ps in B0 and +1.3 ps in the grade
       (runs 24 and 33). The sign-off command's notes on closing ("asap7, at 20,000 cells and more") report that a
       top timed flat, with each block's netlist and SPEF, read hold inside a block 4 to 6 ps worse than the block
       timed alone. A top timed that way may therefore find hold misses inside this block that the block's own
       sign-off does not show.
     - serious (B0, grade), minor (A0)
     - B0 and the grade keep at least 6 ps of hold at SS, TT and FF in both modes (specification, "Hold margin for
       flat timing"): the repair stage aims for 8 ps with the constraints read over the wires (R27), a round under 6
       ps is followed by another, and ``make check-hold`` fails a level under 6 ps on sign-off's extraction. A0 has
       taped out and keeps its layout; the integration notes ask the top to time A0's hold at FF flat, with A0's
       netlist and SPEF.
     - B0: run 36, sign-off hold +24.6, +14.1 and +8.0 ps at SS, TT and FF. Grade: run 38, +26.4, +14.5 and +7.9 ps. A0: not covered, since
       no top is built here.
   * - R27
     - The repair stage read the SDC before the SPEF. ``at_mean_arrival`` picks the register that the port budgets
       count from when the SDC is read, so the stage ranked the registers on a clock tree without wires. On the
       grade its pick launched the inputs 3.45 ps later at FF than sign-off's, and the stage read the input hold
       paths from ``l2_rd_data`` that much better: +4.7 ps against sign-off's +1.3 ps (runs 28, 31 and 33).
     - serious (grade)
     - B0 and the grade read the constraints after the parasitics, as sign-off does (``ECO_SDC_ON_WIRES``). One
       register still serves both corners in the stage, where sign-off picks one at each corner alone, which moved
       the FF launch by 0.22 ps on the grade and 0.12 ps on B0; the margin covers it. A0 reads them after the
       parasitics too: in the former order its pick launched the inputs 4.7 ps late at FF on run 46's layout, and
       sign-off found 1.4 ps of hold missing on ``l2_rd_data``.
     - Run 34: run 33's layouts timed in the stage's order and in sign-off's, on sign-off's SPEF. Runs 36 and 38:
       the stage's last reading equals sign-off's to 0.1 ps. Run 46: A0 in both orders.
   * - R28
     - A repair round's routed nets read less hold than their estimates. In B0's run 36 the first two rounds each
       ended at +4.6 ps, 3.4 ps under the 8 ps that hold repair had reached on estimates (the second at the input
       ``wmask_in[39]`` of ``u_data_w1_s3``), and the second round's slew buffers left setup 6.9 ps short at SS.
     - minor
     - None beyond the rounds: each round repairs on the last round's extraction, and B0's third round ended at
       +8.0 ps of hold and +3.9 ps of setup at SS. B0 used all three of its rounds, so a change that costs it a
       round leaves it short; the stage then reports the miss and sign-off fails it.
     - Run 36, the stage's report of each round.
   * - R29
     - The repair stage keeps every unchanged cell where it is. In the grade's run 35 the router kept the same three
       end-of-line markers on the output net of a slew buffer (``load_slew58830``) that abuts the M2 pin of a scan
       flop, through every iteration of two rounds, so the stage stopped.
     - serious (grade)
     - A first fix kept one free site beside each added cell (run 37), but the buffer had not been added: the global
       route stage had placed it, and the round had changed only the net's pins, where it took a hold buffer
       (``hold57131``) out. The marker stayed. Now the next round moves the cells of the marked net that lie beside the
       marker, with a free site on either side, and routes their nets again (``ECO_MARKER_MOVES=1``, set for the
       grade and B0).
     - Run 38, the grade's rounds and sign-off's routing check.
   * - R30
     - Timeout 0. A partial write to line H, then one to line B, then a write to H in every cycle. Each drain of H finds
       the next write to H in W2, allocates the miss entry and leaves H at the front with its old stamp, so H is due
       again at once and its live entry blocks B. B is not requested in 3,000 cycles, and with a write to H in every
       second cycle it is requested 157 to 724 cycles after its write.
     - serious
     - A drain that finds a write to the line in W2 takes the line off the front and queues it again at the tail with a
       new stamp, in the same edge. The queue takes two lines in one edge.
     - ``hot`` (writes to H in every cycle and every second cycle, timeouts 0 and 100): B is requested 9 and 108
       cycles after its write. Passes. The pipeline model with the requeue (specification, "Protocol model").
   * - R31
     - Reset configuration (watermark 48) and a partial write to a line of its own in every cycle, beats taken within
       12 cycles. Lines being written and queued lines need more than 64, and the drain runs only in cycles with no
       free line, so a freed line stops it for a cycle: 817 sectors in and 818 out per 1,000 cycles.
     - serious
     - Once a write has found no free line, the front line is also due while 32 or more lines wait, until the queue is
       next empty. A quiet directory still lets 63 lines wait, as the watermark cases of ``config`` require.
     - ``workload`` window at the reset configuration: 1,000 and 1,000. Passes. Stream sweep of run 40.
   * - R32
     - Watermark 0, writes to lines of their own with 10% or 50% of them direct. A direct write leaves W1 only while the
       merge register is empty, which the returning beats keep busy, so the crossbar stalls until the returns pause:
       669 and 758 sectors in per 1,000 cycles.
     - serious
     - A two-entry direct queue between W1 and F1, which F1 takes after beats and complete sectors. A direct write
       that finds the queue full is buffered as a complete sector, known from a per-sector flag without a byte-valid
       read, and read through a queue of 16 complete jobs. A complete sector of a line with a queued direct write
       waits at F1. Reviewed as an architecture change (rows R33 to R39).
     - ``workload`` windows with 10% and 50% direct writes: 1,000 and 1,000. Passes. Mutants passed with no
       survivor on ``87400be``. From ``ebe1373`` on, a complete flag that a full-mask write never sets survives the
       locked bench, and the extra bench ``tests/wmu_complete_flag_tb.sv`` catches it (run 44).
   * - R33
     - Reset configuration after a quiet period. Partial writes to new lines in every cycle fill the directory at
       about cycle 64, and the first drained line is freed about one fill's life later, so W1 waits for a line. The
       rule of R31 starts only after that wait, and again after every time the queue empties.
     - serious
     - None. The stall is listed in the specification's Limits, and the interface's rate statement holds once the
       directory has filled. Arming the rule earlier drains lines that a quiet directory must let wait.
     - The ``workload`` windows start 500 cycles into each stream, after the stall.
   * - R34
     - Partial writes in every cycle keep a beat in a return skid buffer in every cycle. A queued direct write, or a
       complete job, waits as long as that lasts.
     - serious
     - None in the design. The fill path goes first (R5). Letting the waiting item take one admission in eight
       delayed 48 beats streaming on both ports to 55 cycles and failed ``ports``. The wait ends when the requested
       fills have returned, or when the job or direct queue is full and stops the drain or W1. Listed in the
       specification's Limits.
     - Not covered by a test.
   * - R35
     - A full-mask write to sector 0 of line X, then a partial write to sector 1 of X. With W1 holding a write to a
       line with a queued direct write, the second write held the crossbar until the first left the queue.
     - serious
     - A complete sector of the line waits at F1 while the direct write is queued, and the fill request waits through
       the rule 3 compare, so W1 goes on.
     - ``workload`` and ``random`` pass. No bench window measures this pattern.
   * - R36
     - A write to the line in W2 during the classification cycle lands at the classification edge on an EMPTY sector.
       The text said "still in W2", which reads as a held write only, and a line left out of the queue would strand
       the sector.
     - minor
     - The specification names both cases, a write landing at that edge or held, and a write loading W2 at it.
     - Pipeline model's deadlock case (specification, "Protocol model").
   * - R37
     - Watermark 2 with a new line in every cycle leaves three lines waiting, a directory with a blocked front line
       holds 64, and a partial write's second read adds one edge, not two. The interface said one, that the oldest
       line is always drained, and two edges.
     - minor
     - The interface states the front line's third cycle, a drain as soon as nothing holds the front line, and one
       edge.
     - ``config`` watermark and timeout cases pass.
   * - R38
     - A sector completed by a partial write landing at its line's classification edge gets a fill, while the
       interface said every complete sector is written without one.
     - minor
     - The interface names the case. A write with a zero mask is discarded in W1, which the interface now says.
     - ``merge`` and ``cases`` pass.
   * - R39
     - A reset with a queued direct write and a waiting complete job. The specification's reset list named neither
       queue.
     - minor
     - The list names the age queue, the full-directory state, the fill request candidate, the direct queue and the
       job queue.
     - ``reset`` (traffic at the reset edge). Passes.

Rows R30 to R32 come from the testbench's checks of the hot line, the reset configuration and mixed streams, which
failed on the RTL frozen at ``b3de2c5`` (run 40). Rows R33 to R39 come from a review of the changed drain and direct
path, which worked its cases from the requirements, the specification and the interface specification alone.

Rows R18 and R19 come from a second review of the plan, which worked its cases from the plan and the requirements. Four
further cases of that review were worked through the RTL and the constraints and do not occur in them.

* A drain that takes the stale byte-valid bits of a reused line as a complete sector. A sector becomes BUFFERED only
  when its first write lands, and that write sets the whole valid field. A drain with a read classifies only the
  sectors that were BUFFERED at its read edge, and writes to the line wait in W2 through that edge and the next. A
  drain without a read sees only sectors written once with a partial mask and never takes them as complete. Covered
  by ``stale_valid`` in the ``cases`` run.
* A write joining a merge held in F2 by a busy bank. F2 never holds, because an item enters F1 only when it has a
  slot from F3 to the ``l2_wr`` register, so the merge register is never held while F2 has an item. Covered by
  ``held_merge`` in the ``merge`` run and by the pipeline model's check that a held merge register is never
  overwritten.
* A write to a sector in F2 while F1 reads the other sector of its pair. The write joins F2 in that cycle, because a
  join takes precedence over the hold for the read. Covered by ``beat_pair`` in the ``merge`` run.
* Port budgets that leave out the clock's insertion delay, so that every registered input needs about 320 ps of hold
  buffering and the hold buffers pass 10% of the cell area. The port delays count from the mean clock arrival at the
  registers (``at_mean_arrival`` in the constraints, which adds the tree's latency once it is built), so the insertion
  delay enters neither the input hold checks nor the output budgets. All hold buffers, those on port paths included,
  took 3.70% of the cell area at global route in run 12 and 4.89% with the first tree.
