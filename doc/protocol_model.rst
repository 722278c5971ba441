The ordering rules are checked in two Murphi models with rumur. Both follow the rules of the RTL. The message model
checks the protocol between the directory, the miss table, the direct queue, the slice and the write buffer with every
unit step atomic. The pipeline model checks one line cycle by cycle, with the stalls, holds and folds of the RTL.
``formal/run.sh`` generates each verifier, compiles it with ``gcc -O2 -mcx16``, runs it with three threads and a limit
of five minutes, and fails on any violation, deadlock, tool error or time-out. Outputs go to ``build/model``. The
broken copies in the tables below were run with the same commands. A failing run stops at the first violation that
one of its three threads finds, so its state count and trace length vary from run to run, and each row gives the
figures of one run.

Bytes are modelled by value. A byte holds the number of the write that last wrote it (0 for the bank's reset
contents), and macro contents that no write has set hold a separate unknown value. Every bank write of a sector
is checked to be the reset contents overlaid with writes 1 to k to that sector in arrival order (data), with k
never falling from one bank write of the sector to the next (rule 1). Once everything has drained the bank must
hold the last write of every byte. Idle record fields are undefined, so a read of a stale field stops the check.

Message model
~~~~~~~~~~~~~

``formal/wmu_messages.m`` has the W1 compare and directory update with the line-buffer write, the direct queue, the
drain, the complete path, the fill request register, the slice, both return ports with their two-entry skid buffers,
the fill path from F1 to the encoder, and the encoder, write buffer and ``l2_wr`` register as one in-order queue of
four. The slice returns each requested sector once, on either port, in any order, with the bank contents at the
request's transfer. A beat for an entry that is not live, or for a sector that is not wanted or already merged,
is dropped, and the sector is closed when its beat is taken into the fill path. Any other message that the
receiving state does not expect is an error.

A full-mask write to a line that is neither in the directory nor held by a live miss entry enters the direct queue
when the queue has room, and is otherwise written to the line buffer like any other write. A later write to the
same line may allocate a directory line while the direct write still waits. The beats, the head of the direct queue
and the complete sectors enter the fill path in any order, except that a complete sector waits while a direct write
to its own line is in the direct queue. This includes the RTL order in F1 (beats, then the job at the head of the
job queue, then the head of the direct queue) and the drain order of the job queue.

Every drain takes a free miss entry even when the line has no partial sector, and skips a line that has a live entry
of its own. A line stays in the directory while a miss entry of it is live. A buffered sector is classified as
complete when all of its byte-valid bits are set, which is the result that the known-complete flag or the read of
the valid words gives in the RTL. At most four complete sectors (two lines of two sectors) wait at any time, so the
16-line job queue never fills and no drain in the model waits for room in it. The fill request makes no rule 2
compare, so rule 2 rests on the drain alone. Its rule 3 compare covers the queue, the direct queue and the complete
sectors of the line that have not been read, all as they stand at the step.

.. list-table:: Message model
   :header-rows: 1

   * - Item
     - Value
   * - Line addresses, directory lines, miss entries
     - 2, 2, 2
   * - Sectors per line, bytes per sector
     - 2, 2 (masks low, high, full)
   * - Writes, queue slots, direct queue entries, skid entries per port
     - 4, 4, 2, 2
   * - States, time
     - 3,661,143 states in 130 s (``formal/run.sh``, three threads, liveness included)

The model leaves out ECC, configuration packets, reset, the zero mask and all timing. With the timing go the
priorities in F1, the order of the job queue, the read flag, the requeue of a drained line at the tail of the age
queue and the one-cycle lag of the pending flags in the rule 3 compare. The drain policy is replaced by a drain of
any drainable line at any time, which includes oldest first and every order that the age queue can give, and any
live unrequested entry may issue its request, which includes the lowest-numbered one.

The invariants are data and order as above, at most one live miss entry per line (rule 2), a line in the directory for
every live entry, no write in the queue or the direct queue for a sector whose fill has been requested and not merged
(rule 3), agreement of the directory's WANTED sectors with the live entries, and a drained bank that holds every
write. Deadlock is checked by rumur, and the liveness property requires that every state can reach the state in
which all writes have been taken and drained.

.. list-table:: Broken copies of the message model (``formal/run.sh``)
   :header-rows: 1
   :widths: 30 70

   * - Removed
     - Result
   * - Direct queue in the rule 3 compare
     - A trace of four steps (745 states, 0 s). A full write to A.0 waits in the direct queue, a partial write to
       A.0 allocates the line, the drain wants A.0, and the fill request would read the bank without the first write.
   * - Whole rule 3 compare of the fill request
     - The same trace (1,120 states, 0 s).
   * - Wait of a complete sector for a direct write to its own line (``job_blocked``)
     - Writes to A.0 reach the bank out of order in eight steps (144,059 states, 1 s). A full write to A.0 waits in
       the direct queue, a low and a high write to A.0 allocate the line and make the sector complete, and the
       drain and the complete read send it to the bank ahead of the first write.
   * - Live-entry compare of the drain
     - Two live entries for one line in ten steps (29,195 states, 0 s). The line is drained again after its only
       wanted sector has merged and before the merged sector has reached the bank.
   * - Live-entry compare of the direct-queue decision
     - No failure, with the same 3,661,143 states (123 s), because a line stays in the directory until its miss
       entry is released. The compare is kept, because it costs little and does not rest on the release rule.

A variant with one directory line, which exercises the W1 stall on a full directory, gives 731,335 states in 16 s
without error.

Pipeline model
~~~~~~~~~~~~~~

``formal/wmu_pipeline.m`` models line A cycle by cycle. One rule is one clock edge, and every decision reads the
registers as they were before it. Inputs (write offered, beat, ``l2_bank_free``, ``fill_req_ready``, drain due)
are free in every cycle. Full-mask writes to another line enter the direct queue and compete with line A only for
the direct queue, F1 and the egress. The model contains the following RTL logic:

* the skid head with its compare against the directory and the miss entry one cycle ahead of W1, the forwarding
  compare in W1, allocation by a write that stays in W1, and the rule that keeps a line that the skid head hits,
* the direct-queue decision in W1, and allocation of a line by a full-mask write that finds the direct queue full,
* W2 and its holds: a beat read of the sector pair, a complete read of the sector, and the drain read and
  classification edges of the line,
* the data and byte-valid macros, with unknown contents at power-up and an unknown word on a read and write of one
  word at one edge,
* the sector states and known-complete flags, age-queue membership (a drained line with a write in W2 is queued
  again at the tail at the same edge, a write to a dequeued line queues it again, and a line is never queued
  twice), the line release conditions and the registered free line,
* the line's read flag and the two drain courses (classification from the states and known-complete flags in the
  cycle in which the line is due, or DRAIN_LOOK, valid read at ``d`` and classification at ``d+1`` from the states
  captured at ``d``), the rule 2 check on the live entry and the pending request, the registered entry allocation
  and the complete jobs in drain order,
* the miss entry with its wanted, merged and pending bits, the fill request candidate and output registers with
  the rule 3 compare (the line's pending flag registered, one cycle behind the sector states), and the slice,
* the two-entry direct queue, the return skid buffer with the ready reservation, the F1 slot with the slot
  reservation (beats first, then a complete sector unless a direct write to line A is queued, then the head of the
  direct queue), F2 and F3 with their folds (F3 also while held, neither for a direct item), the encoder register
  loaded from F3, the two-entry write buffer with its bypass and the ``l2_wr`` register.

.. list-table:: Pipeline model
   :header-rows: 1

   * - Item
     - Value
   * - Sectors (one byte-valid macro pair), bytes per sector
     - 2, 2
   * - Writes to line A, writes to another line
     - 3, 3
   * - Directory lines, miss entries, return skid entries, direct queue entries
     - 1, 1, 2, 2
   * - Write buffer, slots from F3 to ``l2_wr``
     - 2, 5
   * - States, time
     - 6,647,690 states in 173 s (``formal/run.sh``, three threads)

Three writes to another line are needed to fill the four slots after F3 and hold a merge in F3, because the rule 3
compare keeps every write to line A out of the egress while its fill is requested. The job queue never holds more
than the line's two sectors, so its 16-line limit is never reached.

The two return ports are folded into one skid buffer with one ready, which admits every order of beats that the
grant allows. One miss entry and one directory line are enough for one line address, because a line has at most one
live entry. A full-mask write to another line that finds the direct queue full waits in W1, where the RTL would give
it a directory line. Its complete sector would then take one F1 slot, as a direct item does. The model leaves out ECC
and the status pulses, configuration, timeout and watermark, reset, a second line in the directory (tags, sharing of
a line index, blocking at the queue front, the order of lines in the age and job queues), dropped beats and the zero
mask. The age queue has no time stamps, so line A may be drained in any cycle in which it is queued, including its
first two cycles there, in which the RTL never drains it. The liveness property is not checked at this size, so only
rumur's deadlock check applies.

Besides data, order and rule 3, the model checks that a beat accepted with the bank free afterwards reaches
``l2_wr_valid`` within 7 edges, that the merge register is never overwritten while it is held, that the directory's
WANTED and COMPLETE_PENDING sectors agree with the miss entry, the pending allocation and the complete jobs, that a
known-complete sector has every byte-valid bit set, that a beat reads only a WANTED sector and a complete read only a
COMPLETE_PENDING one, that a line is allocated only with every sector EMPTY, that a line is never queued twice, that a
live miss entry keeps its line, and that no write lands on a freed line.

.. list-table:: Broken copies of the pipeline model (``formal/run.sh``)
   :header-rows: 1
   :widths: 30 70

   * - Removed
     - Result
   * - Requeue of the drained front line (the line is only dequeued)
     - Deadlock in 12 edges (917,380 states, 15 s). A first write to A.0 allocates line A and lands at the edge at
       which the line is drained without a read. The line leaves the queue, A.0 stays BUFFERED, and it is never
       drained.
   * - Forwarding compare in W1
     - A full write right behind the partial write that allocates the line misses in the skid-head compare and
       enters the direct queue, and the merge of the partial write later writes its older bytes over it (17 edges,
       129,385 states, 2 s).
   * - W2 hold for a beat read
     - A write to A.0 lands at the edge that captures the beat's read of A.1 from the same byte-valid word, and the
       merged sector carries unknown bytes (17 edges, 200,615 states, 2 s).
   * - Fold at F2
     - A write to A.1 that enters W2 at the edge of the beat's read lands behind the closed sector while the next
       write joins F3, so the merged sector reaches the bank without it (15 edges, 1,946,146 states, 40 s).
   * - F2 in the F1 slot reservation
     - The merge register is overwritten while held in 10 edges (2,204,174 states, 49 s). Three full writes to A.0
       and three writes to another line pass the direct queue into F1 in consecutive cycles. Once the bank is
       busy, F1 takes the sixth while F2 holds the fifth and four slots are taken.
   * - Fold at F3
     - No failure (6,685,978 states, 172 s). The write lands instead and is drained again as a new partial write.
       Valid bits left from before the close belong to bytes that the merge has already written.
   * - W2 hold at the classification edge of a drain with a read
     - No failure (6,664,678 states, 176 s). The classification reads only the states and valid words captured at
       ``d``.
   * - Pending sectors of the line, F2 and F3 in the rule 3 compare
     - No failure (6,855,566 states, 182 s). A complete sector in flight is never a sector that the same line's fill
       wants, so the line-wide compare is stricter than the data needs.
   * - Direct queue in the rule 3 compare
     - No failure, with the same 6,647,690 states (183 s), so the term never decides at this size.
   * - Wait of a complete sector for a direct write to line A (``job_blocked``)
     - No failure, with the same 6,647,690 states (173 s).
   * - Read flag (every line classified without a read)
     - No failure (6,175,770 states, 162 s). A sector completed by two partial writes is then filled instead of
       written whole, so the flag decides only whether such a sector skips its fill.

At this size a direct write to line A cannot wait in the direct queue until a later write to the line has been
drained. No beat for the line can arrive before its fill request, so only a full egress can hold the direct write,
and the model has too few writes to fill the egress as well. The two direct-queue rows are therefore covered by the
message model, which finds both failures.

The counterexamples of the first four rows, as earlier versions of the model gave them, are covered by the testbench
cases ``drain_keeps_line_for_held_write``, ``r1_back_to_back``, ``r3_fold_in_window`` and
``merge_close_first_write_behind`` in ``tests/cases``, and the deadlock in a drain without a read by
``drain_without_read_keeps_line``. Because the RTL drains a line only from its third cycle in the queue, the write
that queues the line has landed before the drain, and the write waiting in W2 at the classification edge is a second
one, sent two cycles later.

Limits
~~~~~~

Both models are bounded. The message model makes four writes, and the pipeline model three writes to line A and three
to another line, so every run ends with all writes drained or in a deadlock. A write or a line that waits for ever
behind an unbounded stream, such as a direct write or a complete sector behind a steady flow of beats, or a line
that is never due, cannot occur in them. Starvation is therefore not checked, and neither are the timeout and the
watermark that make a line due.

The following RTL rules are checked by neither model:

* the drain that follows a full directory and continues down to 32 queued lines (the message model drains any line
  at any time, and the pipeline model has no queue count),
* the drain's wait for room in the 16-line job queue, which neither model can fill,
* the rule that a line is drained no earlier than its third cycle in the queue, and the time stamps of the age queue
  (both models let a line be drained earlier, which covers more orders than the RTL has),
* more than one line in the directory at cycle level, with its tags, the sharing of a line index and the order of
  lines in the age and job queues.

Decisions
~~~~~~~~~

The first models were written from the micro-architecture as first decided and found two violations in it. First,
a drain that started while a first write to the line waited in W2, held there by the drain's own read, read a
valid field that the write was about to replace and sent a partial sector as complete with stale bytes. Second, a
write that passed W1 while its sector was WANTED or COMPLETE_PENDING and landed after the merge had closed the
sector (at ``e3``) was lost, because the line could be freed at the close.

The RTL removes both by its own rules, which the models now follow:

* A drain with a read captures the line's sector states at the read edge ``d`` and classifies only the sectors that
  were BUFFERED there, from the byte-valid words read at ``d``. Writes to the drain line wait in W2 through ``d`` and
  ``d+1``. A line drained while a write to it is in W2 is queued again at the tail of the age queue at the same edge,
  with a new time stamp, so it is drained again after the write lands. A write in W1 that hits the line at that edge
  does not queue it a second time. This removes the first violation.
* A sector closes at the edge that captures its F1 read (``e1`` for a beat, ``r`` for a complete read). A write in W2
  while F2 or F3 holds its sector joins that sector there, also while F3 is held, and does not write the macros. A write
  that left W1 at or before the close edge therefore either landed before it or joins the merge, and a write that leaves
  W1 after it finds the sector EMPTY and is a first write. A line is not released while W1, W2, F2 or F3 names it. The
  second violation cannot occur.
* A full-mask write that lands on an EMPTY or BUFFERED sector marks it known complete, and a drain clears the flags
  of its line except that of an EMPTY sector filled at the same edge. In a line whose read flag is clear every
  buffered sector is known complete or was written once with a partial mask, and the line is classified from its
  states and known-complete flags in one cycle with no read and no W2 hold. A partial write that lands on a buffered
  sector that is not known complete sets the read flag. A write landing at the classification edge on a sector being
  classified adds its bytes and valid bits, which the merge reads at F1 or the complete read takes with the sector,
  and one landing on an EMPTY sector has the line queued again.
* Complete sectors wait in a job queue of 16 lines in drain order and are read in an F1 slot with no beat. The job
  at the head waits while a direct write to its own line is in the direct queue, because that write is older than
  the complete sector, and the head of the direct queue takes the slot instead. Every drain waits while the job
  queue is full. Complete sectors follow F2 and F3 with the same folds as a merge.
* A full-mask write to a line that is neither in the directory nor held by a live miss entry enters the two-entry
  direct queue, or takes a directory line when the queue is full. A later write to the line may allocate a directory
  line while the direct write waits. The queue head is taken into F1 in a cycle with no beat and no complete sector
  offered, and passes F2 to F4 with no line-buffer read, overlay or fold.
* Every F1 item enters only if at most four of the five slots from F3 to the ``l2_wr`` register are taken, counting
  F2, and the return ready is given only if both skid buffers together will hold at most one beat after the edge.
  F3 holds while the encoder register cannot move, and the encoder register is loaded only from F3.
* The rule 3 compare covers the line's COMPLETE_PENDING sectors, F2, F3, the encoder register, both write-buffer
  entries, the ``l2_wr`` register and both direct-queue entries. The pending sectors are found by line index and
  every other term by line address. The pending flag of each line is a register, one cycle behind the sector states.
  A line's fill is picked no earlier than two edges after its drain, and a sector read in F1 is in F2 from the next
  cycle, so F2 and F3 cover the cycle in which the flag is late.
