Paihia-WMU specification
========================

Paihia-WMU is the partial-write merge unit of one L2 slice of a data-center GPU with 96 slices. It sits between the
crossbar and the slice's data bank. L1 write-backs arrive as masked 32-byte sector writes, one per cycle. A sector
written whole goes to the bank at once. Partial sectors are collected in a line buffer and, when their line is drained,
completed with fill data from DRAM or with read data from the bank. The returned beat is SEC-DED corrected, the buffered
bytes are laid over it, and the check bits are regenerated before the sector is written. This is the ECC
read-modify-write described in "Методика оптимизации и оценки эффективности кэш-памяти второго уровня" (sections V to
VII), moved out of the bank pipeline into a unit of its own.

The block accepts one sector write and delivers one merged sector per cycle, which is 36 GB/s each way at 1.125 GHz. It
is implemented flat as one level, ``wmu``, in ASAP7 at 888.9 ps at the SS corner (0.63 V, 100 C), with 70,048
synthesized cells (run 46) and 18 ``fakeregfile_64x64`` macros. There are no partitions, because the 256-bit datapath
crosses every unit. The B0 stepping, ``wmu_b0``, is an ECO on the routed ``wmu`` database.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 55 23

   * - Module
     - Function
     - Main state
   * - ``wmu``
     - Top level, wiring only
     -
   * - ``wmu_ingress``
     - Skid buffer, W1 register, opcode decode, configuration registers
     - 2 x 326 bits
   * - ``wmu_line_dir``
     - 64-line directory: tag compare, allocation, sector state, age queue, drain
     - 64 x about 50 flops
   * - ``wmu_line_buffer``
     - 16 data and 2 byte-valid macros, their input registers and read multiplexers
     - 18 macros
   * - ``wmu_miss_table``
     - Miss entries: line, line index, sectors wanted and merged, issue of fill requests, ordering compares
     - MISS_ENTRIES x about 50 flops
   * - ``wmu_return``
     - Both return ports, their grant, SEC-DED check and correction of four words
     - 2 x 2 x 298 bits
   * - ``wmu_merge``
     - Overlay of buffered bytes, the merge loop, Hsiao encoder
     - about 4 x 300 bits
   * - ``wmu_write_buffer``
     - Two entries in order and the ``l2_wr`` output register
     - 3 x 323 bits
   * - ``wmu_sram_64x64``, ``wmu_clock_gate``, ``wmu_reset_sync``
     - Wrappers for the macro, the ICG cell and the reset synchronizer
     -

MISS_ENTRIES may be set from 24 to 48 and changes only the number of outstanding fills. It is set to 24, the setting
nearest the planned 50,000 placed cells: at 24, 32 and 48 entries placement gave 67,056, 71,898 and 79,613 cells
without taps (run record "Miss-table size from placed counts"). Each entry costs about 780 placed cells, so no setting
in the range reaches the estimate, and the excess is mostly buffering on the wide buses.
The plan's estimate is about 11,000 flops and 50,000 placed cells.

The RTL was frozen at commit ``b3de2c5``, after the changes for R18 and R19 of the design review. From then on an RTL
change needs a reason from a report, a review or a failing test, and the outline was fixed from the first full pass
(see Floorplan).

Size
~~~~

The plan's estimate of 50,000 cells was low. Run 51 synthesized the block to 69,656 cells, 39% above the estimate, and
its routed layout holds 11,833.0 um² of cells, both counted without taps, fill and register files. These figures
replace the estimate as the size of the block. The block keeps its whole function with MISS_ENTRIES at its floor of
24, and no spare cells are placed. Run 51's 11,771 flops, 11,766 in the scan chains and five in the reset
synchronizer, are 7% above the plan's 11,000, so most of the excess lies in the logic around them and in the cells that
the flow adds.

The table sorts run 51's cells by kind after placement and on the final routed layout (run record "Run 51"). Areas are
the LEF cell sizes.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Kind
     - Placed (um²)
     - Routed (um²)
   * - Registers and clock gates
     - 4,321.3
     - 4,324.7
   * - Synthesized logic
     - 5,194.0
     - 5,197.8
   * - Placement buffers (``place``, ``load_slew``, ``wire``)
     - 1,120.0
     - 1,569.3
   * - Port buffers
     - 96.7
     - 96.7
   * - Clock tree, with the clock gates' clones
     - 0
     - 470.8
   * - Hold buffers
     - 0
     - 165.5
   * - Timing repair buffers (``rebuffer``, ``clone``)
     - 0
     - 8.3
   * - Cells
     - 10,732.0
     - 11,833.0

Scan replacement turns every flop into a scan flop except the five of the reset synchronizer. Most of the buffers that
synthesis puts on high-fanout nets are removed by the buffering of timing-driven placement, which inserts its own.
The repair at placement then sizes each buffer of the scan enable's tree, and each placement buffer with over 100 ps
of setup slack, to the smallest size that keeps its slews within the repair's margin. The global route stage's slew
repair, on the routed parasitics, adds most of the placement buffers' growth to the routed layout. The clock tree stage
clones the clock gates over groups of registers. Hold buffers are few because the scan chains follow the tree's clock
groups (see Test) and the repair stage takes out those that their endpoints can spare.

Interfaces
----------

.. list-table::
   :header-rows: 1
   :widths: 24 10 30 36

   * - Interface
     - Edge
     - Ports
     - Sender and handshake
   * - Crossbar requests
     - west
     - ``xbar_req_*``
     - crossbar, registered ready
   * - Fill requests
     - east
     - ``fill_req_*``
     - block, ``fill_req_ready`` not registered
   * - DRAM fill returns
     - east
     - ``fill_rsp_*``
     - slice, registered ready
   * - L2 read returns
     - north
     - ``l2_rd_*``
     - slice, registered ready
   * - L2 bank writes
     - north
     - ``l2_wr_*``, ``l2_bank_free``
     - block, ``l2_bank_free`` not registered
   * - Clock, reset, test, status
     - south
     - ``clk``, ``rst_n``, ``scan_*``, ``stat_*``
     -

Every transfer takes place at a rising edge of ``clk`` with valid and ready (or ``l2_bank_free``) high. Data and valid
inputs are registered at the pins, and outputs come from flops. ``l2_bank_free`` and ``fill_req_ready`` are not
registered. They drive the load enables of the ``l2_wr`` and ``fill_req`` output registers directly, to load the next
word in the cycle in which the current one transfers. Because at most one of the two return readies is high in a cycle,
at most one beat enters the fill pipeline per cycle. Every port, the configuration fields and the outcome wherever
requests meet are given in the interface specification.

Directory and miss table
------------------------

The line directory tracks the 64 lines of the line buffer, 128 bytes each. Each line has a valid bit, a 33-bit tag, a
state and a complete flag for each of its four sectors, and two flags. The read flag says that the line's byte-valid
words must be read when it is drained. The fill flag says that a miss entry of the line is live. A sector's complete
flag says that a write with all 32 mask bits set has landed on it since it was last EMPTY.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Sector state
     - Meaning
   * - EMPTY
     - No bytes buffered. The next write is the first one and writes the whole byte-valid field.
   * - BUFFERED
     - Bytes are buffered and the sector has not been drained.
   * - WANTED
     - A fill has been requested for the sector and its beat has not been merged.
   * - COMPLETE_PENDING
     - Every byte is buffered and the sector's data read has not been issued.

A miss entry holds the line address, the line index, the sectors wanted and merged, the ECC enable sampled when its
fill request transfers, whether that request has been issued, and the merged sectors that have not yet transferred on
``l2_wr``. An entry is live from its allocation until the edge after the last of its merged sectors has transferred.

A line is released when it is not in the age queue, every sector is EMPTY, its fill flag is clear, and neither the
skid head's compare, W1, W2, F2 nor F3 names it. The last sector read from a line has therefore entered the encoder
register before the line is released, so a direct write to the line can only follow it. The fold compares of F2 and
F3 use the line index, and holding the line also keeps them from matching a new line allocated at the same index.
Because a line stays in the directory while its miss entry is live, a line address has a live entry only while its
line is valid, and rule 2 is a check of the line's own fill flag.

The fill flag is set when the line's miss entry is allocated and cleared at the edge at which that entry is released.
An entry is released at most once a cycle, because it is released at the edge after the transfer of its last merged
sector on ``l2_wr``.

Write pipeline
--------------

Edges are counted from the edge ``a`` at which the crossbar transfer takes place. The register loaded at an edge holds
its value until the next edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Cycle
     - Contents
   * - W0
     - ``a`` to ``a+1``
     - Two-entry skid buffer, whose entries are the pin registers. ``xbar_req_ready`` is registered. The head's line
       address is compared with the 64 directory tags and with every live miss entry, and the results are loaded
       with the request into W1.
   * - W1
     - ``a+1`` to ``a+2``
     - Forwarding compare, sector state read, direct-path decision, directory update (hit, or allocation of a free
       line) and age-queue entry. A configuration packet loads the configuration registers at ``a+2``.
   * - W2
     - ``a+2`` to ``a+3``
     - Macro input registers, placed in the macro channels. The four data macros of the sector and the byte-valid macro
       of its sector pair are written at ``a+3``, the write's landing edge.

The stages above assume an empty skid buffer and no stall. A write leaves W1 at the same edge as the write ahead of it
leaves for W2, so the compare made a cycle early cannot see a line that the write ahead allocates at that edge. W1
therefore compares its own line address with the line that the write ahead took into W2 at that edge and takes that
line on a match. The sector state is read in W1 from the directory, and a write to the same sector landing at the
same edge counts as having made the sector BUFFERED. A line that the skid head's compare hits is not released. A
write that must allocate while the directory is full stalls in W1. A write that allocates a line and stays in W1,
because W2 is held, keeps that line as a hit.

A write waits in W2 while a read captures its macro word at its landing edge, and while its line is drained with a
read of its valid words:

* a beat in F1 whose miss entry is the live one recorded for the write's line, for either sector of the pair, because
  the pair shares the byte-valid macro,
* a complete read of the same sector,
* the drain's read and classification cycles for the line.

W1 and the skid buffer stall behind it, and ``xbar_req_ready`` falls when the skid buffer fills. The entry id is
carried with the write together with the line's fill flag, and is updated when the line's entry is allocated or
released while the write waits. A dropped beat of the line's live entry still holds the write for one cycle without
need.

Byte-valid bits are set through the macro's bit mask with no read. The first write to an EMPTY sector writes the
sector's whole 32-bit valid field with its byte mask as the value. Later writes set only their own bits. Byte-valid
words are never cleared. A write with all 32 mask bits set sets every valid bit and the sector's complete flag. A write
with a partial mask that lands on a BUFFERED sector whose complete flag is clear sets the line's read flag. In a line
whose read flag is clear, a BUFFERED sector is therefore either complete, by its flag, or was written once with a
partial mask, so its valid field is that write's mask and the sector needs a fill. Any other BUFFERED sector is judged
complete only when its line is drained, from the valid bits read then.

Direct, drain and complete paths
--------------------------------

**Direct path.** A write with all 32 mask bits set, to a line that is neither in the directory nor in a live miss entry,
goes from W1 into the direct queue at ``a+2``. The queue holds two writes in order. F1 takes its head in a cycle in
which no beat waits, no complete sector waits and the slot reservation allows, and the write then passes F2 to F4
with no line-buffer read, overlay or fold and retires no miss entry. Without other traffic ``l2_wr_valid`` rises at
``a+6``. When the queue is full, the write allocates a line instead and is buffered as a complete sector.

A later write to the line of a queued direct write is buffered as usual. A complete sector of that line waits at F1
while the direct write is queued, and its fill request waits through the rule 3 compare, so neither passes the queued
write. A full-mask
write to a line with a queued direct write joins the queue behind it, and waits in W1 while the queue is full. The
direct queue lets the crossbar go on while beats hold F1, so with the bank free the direct and the fill traffic
together carry one sector in and one out per cycle. A write with a zero mask is discarded in W1.

**Drain.** Lines wait in an age queue in the order in which they entered it, and only the line at its front is
drained. A line enters the queue at allocation, and again when a write to it loads W2 after the line has left the
queue. Its age is counted from that edge with a 17-bit time stamp kept in the queue slot, and is 1 in its first cycle
in the queue. The front line is due from its third cycle in the queue, once its age reaches the merge timeout, at least
the drain watermark's number of lines wait in the queue (values above 64 act as 64), or the directory has no free line
for the next allocation. The wait of three cycles lets the writes that follow a line's first write land before the
line is classified. The queue holds its oldest line in the first of 64 slots and moves up one slot on each drain. The
due test and the front line's fill, read, buffered and complete flags are registered in the cycle before, for the line
that will then be at the front, so the drain starts from registers.

A line is freed only when its sectors have been written, about 12 cycles plus the fill latency after its drain. A
directory that drains only when it has no free line therefore takes one write in two cycles: a freed line stops the
drain for a cycle, the waiting write takes it, and the next drain starts a cycle later. Once a write has found no
free line, the front line is also due while 32 or more lines wait, until the queue is next empty. The 33 lines that
this leaves to lines being written and to free lines cover a fill latency of up to about 20 cycles at one write per
cycle, and a quiet directory still lets up to 63 lines wait.

A due front line is drained when its fill flag is clear, no miss entry request for it is pending (rule 2), the
complete-sector queue has room, and a miss entry is free after the request of the drain before it.
The drain then takes one of two courses.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Read flag
     - Drain steps
   * - clear
     - Classification in the same cycle, from the sector states and complete flags alone. At the edge ``c`` that ends
       the cycle, a BUFFERED sector becomes COMPLETE_PENDING if its complete flag is set and WANTED otherwise, the line
       leaves the queue, and a miss entry is allocated at ``c+1`` for the WANTED sectors. The next line can be drained
       in the next cycle.
   * - set
     - DRAIN_LOOK for one cycle or more. The valid words are read in a cycle in which no beat is in F1 and the
       complete-sector queue has room. Both byte-valid words of the line and its four
       sector states are captured at that edge ``d``. In DRAIN_READ, at ``d+1``, a sector that was BUFFERED at ``d``
       becomes COMPLETE_PENDING if all 32 valid bits are set and WANTED otherwise, the read flag is cleared, and the
       line leaves the queue. The miss entry is allocated at ``d+2``.

The drain classifies one line per cycle while the read flags are clear, so a stream of partial writes, each to a
sector of its own, is drained as fast as it arrives. Writes to a line drained with a read wait in W2 through ``d``
and ``d+1``, so the states and valid bits used at ``d+1`` are exact. A classification from the states alone does not
hold W2. A write that lands at ``c`` on a sector being classified adds its bytes and valid bits, which the merge reads
at F1, and one that lands on an EMPTY sector makes it BUFFERED. When a write to the line is in W2 in the cycle that
ends at ``c`` or ``d+1``, whether it lands at that edge or is held, the line leaves the front and enters the queue
again at the tail at that edge, with a new time stamp, so it is drained again after the write has landed and the lines
behind it move up. A write to the line that loads W2 at that edge queues the line again in the same way, and when
both do, the line enters the queue once. The queue takes two lines in one edge, the drained line first.

**Complete sectors.** The COMPLETE_PENDING sectors of a drained line form a complete job, and up to 16 jobs wait in a
queue in drain order. Every drain waits while the queue is full. A complete read takes the F1 slot in a cycle in which
neither return skid buffer holds a beat and the slot reservation allows it, ahead of the direct queue, unless its
line has a write in the direct queue. It reads
the sector's four data macros, and the sector becomes EMPTY at the read edge ``r``. The sector then follows F2 and F3
as a sector whose bytes are all buffered, with the same folds as a merge, and is written without a fill. Without
stalls ``l2_wr_valid`` rises 4 edges after the classification edge.

**Fill request.** The partial sectors of a drained line share one miss entry and one fill request, with a bit set in
``fill_req_sectors`` for each. The lowest-numbered live entry whose request has not been issued is loaded into a
candidate register. It moves to the ``fill_req`` output register only while its line has no COMPLETE_PENDING sector and
no item with its line address is in the direct queue, F2, F3, the encoder register, either write-buffer entry or the
``l2_wr`` register (rule 3). Rule 2 holds
because a line with a live or requested entry is not drained. The ``fill_req`` register loads when it is empty or when
``fill_req_ready`` is high, and the entry samples ECC enable at the edge at which the request transfers.

Fill pipeline
-------------

Edges are counted from the edge ``e0`` at which the beat is accepted on ``fill_rsp`` or ``l2_rd``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Stage
     - Cycle
     - Contents
   * - F0
     - loaded at ``e0``
     - Two-entry skid buffer of the port, whose entries are the pin registers. Syndromes of the head's four words, and
       the miss entry looked up by the head's registered id.
   * - F1
     - ``e0`` to ``e1``
     - The cycle in which the head is admitted. A beat for an entry that is not live, or for a sector that is not
       wanted or already merged, is dropped here and issues no read. Otherwise the four data macros of the sector and
       the valid macro of its pair are addressed with the line index and capture the read at ``e1``, which closes the
       sector. A direct write from the direct queue issues no read and enters F2 in the beat's register.
   * - F2
     - ``e1`` to ``e2``
     - Correction of the beat, overlay of every valid buffered byte, fold of a write in W2. The merge register loads at
       ``e2``.
   * - F3
     - ``e2`` to ``e3``
     - Merge register, fold of a write in W2, poison decision for each word. Held, and still folding, while the
       encoder register cannot move. The encoder register loads at ``e3``.
   * - F4
     - ``e3`` to ``e4``
     - Encoder register and the Hsiao encoders for the four words.
   * - F5
     - from ``e4``
     - Write buffer, two entries in order, passed by when it is empty and the ``l2_wr`` register is free.
   * - F6
     - from ``e4``
     - ``l2_wr`` register. ``l2_wr_valid`` is high until a cycle with ``l2_bank_free`` high.

The table assumes that the beat is admitted at once and the write buffer is passed, so ``l2_wr_valid`` rises at
``e4``. F1 and F2 never stall. An item (a beat, a complete read or a direct write) is admitted to F1 only if at most
four of the five slots from F3 to the ``l2_wr`` register are taken, counting the item in F2, so every item admitted
has a slot. F1 takes the beat whose head arrived first, then a complete read, then the head of the direct queue.

The return readies follow the rule of the interface specification's Handshakes section.

Merge window and merge loop
---------------------------

A merge is in flight from ``e1``, the edge that captures F1's read, until the merge register passes the sector to the
encoder register (``e3``, or later while F3 is held). The directory makes the sector EMPTY at ``e1``. A write to the
sector that is in W2 in any cycle of that span joins the merge instead of writing the macros:

* in W2 during F2, its bytes are laid over the F2 result as that enters the merge register,
* in W2 while F3 holds the sector, its bytes are laid over the merge register as that enters the encoder register,
  or as it loads again while held.

The loop is a compare of line index and sector and a byte multiplexer in each of the two stages, and it closes in one
cycle. Check bits are regenerated only after it, in F4, and a word is poisoned only if a byte of the beat survives
every fold.

Because the macro returns an unknown word when it is read and written at the same address at one edge, a write to
the sector whose landing edge would be ``e1`` waits in W2 and joins at F2. A write to the other sector of the pair waits
the same way, because the pair shares the valid macro, and lands at ``e2``.
A write that left W1 at ``e1`` or earlier found
the sector WANTED, and it either landed before ``e1`` and was read, or joins the merge. A write that leaves W1 after
``e1`` finds the sector EMPTY and is a first write. It joins the merge if it reaches W2 while F2 or F3 holds the
sector, and otherwise lands as a new partial write. The sector is then BUFFERED again and reaches ``l2_wr`` after the
merged sector.

The read of a complete sector has the same window and the same folds, counted from its read edge ``r``.

Ordering rules
--------------

These rules are the block's protocol.

1. Writes to one sector reach ``l2_wr`` in arrival order, and the bytes of the last write win.
2. A fill for a line is requested only when no other miss entry for that line is live.
3. A fill for a line is requested only when no write to that line is between W1 and the ``l2_wr`` transfer, so the bank
   read never misses an older write.
4. A complete sector whose line has a live miss entry wanting that sector is not sent directly. It stays in the line
   buffer and is merged over the fill beat.
5. A write to a sector whose merge is in flight joins that merge in the next cycle.
6. No port accepts a transfer while the logic behind it is in reset.

Limits
------

The following limits of the design affect only timing. None of them breaks an ordering rule.

* Only the front line of the age queue is drained. A front line with a live miss entry blocks the drain of every line
  behind it until that entry retires. A line drained while a write to it waits in W2 goes back to the tail, so a line
  written in every cycle holds the lines behind it for at most one fill's life each time it reaches the front, and a
  line behind it is requested at most about one fill's life after it is due (9 cycles after its write at timeout 0
  and 108 at timeout 100 in the ``hot`` run, with beats offered 8 cycles after their request).
* A front line whose read flag is set waits for a cycle with no beat in F1. While beats arrive in every cycle it
  holds the drain, and the stream of beats ends when the fills already requested have returned.
* With one drained line for each sector written, a miss entry is live for about 12 cycles plus the fill latency,
  counted from the transfer of the request to the transfer of its beat. At one beat per cycle on two ports the readies
  take a beat up to 8 cycles after the slice offers it, so the 24 entries sustain one merged sector per cycle while the
  slice offers every beat within 10 cycles of its request. With offers 12 cycles after the request a stream of
  partial writes falls to 961 sectors per 1,000 cycles.
* The rule that drains down to 32 waiting lines starts only when a write has found no free line. The first time the
  directory fills after the queue has been empty, W1 therefore waits for a line until the first drained line is freed,
  about one fill's life: a few cycles at the reset watermark and about 20 at a watermark of 64 or more. The bench
  measures its windows after this.
* A beat always goes first in F1, so a queued direct write or a complete sector waits for as long as a beat waits in
  a return skid buffer in every cycle. That ends when the fills already requested have returned, or when the job queue
  or the direct queue is full and the drain and W1 stop.
* A cycle in which no beat, complete sector or queued direct write is ready to enter F1 leaves ``l2_wr`` idle, and
  at a full input rate the lost cycle is not made up until the crossbar pauses. With direct and partial writes mixed
  at random this happens when a ready goes to a port that has no beat while the other port offers one, and no direct
  write has arrived for several cycles. A stream of half direct writes at watermark 0 lost up to two cycles in its
  first 2,000 and up to one in the next 10,000, with each of four seeds (project's stream sweep, run 40).
* Only the lowest-numbered unrequested miss entry is a fill request candidate. While the rule 3 compare blocks it, no
  other entry issues its request.
* A drain waits for a free miss entry even when every sector of its line is complete.
* Ages are computed modulo 131,072. A line that stays queued longer than 131,072 cycles reads as young after the time
  stamp wraps, and is then drained by the timeout only when its reduced age reaches the timeout again.

Protocol model
--------------

.. include:: protocol_model.rst

Configuration
-------------

A request with op 3 is a configuration packet. It sets ECC enable, the merge timeout and the drain watermark, and
travels through W0 and W1 in order with the writes. Timeout and watermark act on the drain choice from the cycle after
the packet leaves W1. ECC enable is sampled into a miss entry at the edge at which its fill request transfers, and every
beat of that fill is checked by the stored value. A packet that turns ECC off therefore never leaves a beat of a
transferred request uncorrected.
The fields and their reset values are in the interface specification.

ECC and poisoning
-----------------

Each 64-bit word of a sector is protected by eight check bits of a (72,64) Hsiao code, placed as the interface
specification gives. Data bit ``j`` of a word has the 8-bit column ``h[j]`` below. Columns 0 to 55 are the 56 byte
values with exactly three ones, ascending. Columns 56 to 63 are the first eight byte values with exactly five ones,
ascending. Check bit ``i`` is the XOR of the data bits ``j`` whose ``h[j]`` has bit ``i`` set, and its own column is ``1
<< i``.

.. table:: Column ``h[j]`` in hexadecimal, for ``j`` = row + column

   ====  ====  ====  ====  ====  ====  ====  ====  ====
   j     +0    +1    +2    +3    +4    +5    +6    +7
   ====  ====  ====  ====  ====  ====  ====  ====  ====
   0     07    0B    0D    0E    13    15    16    19
   8     1A    1C    23    25    26    29    2A    2C
   16    31    32    34    38    43    45    46    49
   24    4A    4C    51    52    54    58    61    62
   32    64    68    70    83    85    86    89    8A
   40    8C    91    92    94    98    A1    A2    A4
   48    A8    B0    C1    C2    C4    C8    D0    E0
   56    1F    2F    37    3B    3D    3E    4F    57
   ====  ====  ====  ====  ====  ====  ====  ====  ====

The syndrome is the recomputed check byte XOR the received one. A zero syndrome means no error. A syndrome equal to
``h[j]`` is corrected by inverting data bit ``j``. A syndrome with a single one means the check bit was wrong and the
data is good, which also counts as corrected. Every other syndrome is uncorrectable.

A word with an uncorrectable syndrome is merged as received. If at least one byte of the word comes from the beat, its
check bits are poisoned, that is the regenerated check byte XOR ``8'h03``. The bank's decoder sees syndrome ``8'h03``,
which has two ones and is therefore uncorrectable. A word whose bytes all come from the line buffer is written with
clean check bits, because its data is correct. The poison decision is made on the merge register after every fold.
``stat_ecc_corrected`` pulses once for a beat with at least one corrected word, whether or not the corrected byte
survives the overlay. ``stat_ecc_uncorrectable`` pulses once for a beat with at least one poisoned word. With ECC
disabled in the miss entry, beats are neither checked nor corrected, no pulse is given, and check bits are still
generated for every sector written.

``stat_ecc_corrected`` is high in the cycle after the beat's F2 cycle, from ``e2``. ``stat_ecc_uncorrectable`` is high
in the cycle after the merged sector enters the encoder register, from ``e4`` when F3 is not held, which is the cycle in
which ``l2_wr_valid`` rises for the sector when the write buffer is passed.

Reset
-----

The block has one clock domain, and a reset of the block is a reset of that domain. The logic enters and leaves reset
only at rising edges of ``clk``, whatever the time at which ``rst_n`` changes. ``rst_n`` is asserted asynchronously
into ``wmu_reset_sync``, a two-flop synchronizer whose flops it clears and which releases through its first flop. The
synchronizer's output can therefore fall at any time, and two plain flops bring it onto the clock. The first may go
metastable when the output falls and has a whole cycle to settle. The second drives ``rst_sync``, a synchronous reset
for every other flop, because no ASAP7 scan flop has an asynchronous reset. In scan mode ``rst_sync`` is forced
inactive.

.. list-table:: Reset timing, in rising edges of ``clk`` after the change of ``rst_n``
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edge
   * - ``rst_sync`` and ``rst_gate`` asserted after ``rst_n`` falls
     - second (third if ``rst_n`` falls too close to the first)
   * - Flops take their reset values
     - from the edge after that
   * - ``rst_sync`` and ``rst_gate`` released after ``rst_n`` rises
     - fourth (fifth if ``rst_n`` rises too close to the first)
   * - First transfer possible on a port
     - two edges after the release

Until ``rst_sync`` is asserted the block runs normally, so a transfer at the first or second rising edge after ``rst_n``
falls takes place and its effect is then cleared with the rest of the block's contents. A low pulse of ``rst_n`` of any
length, even one between two edges, asserts ``rst_sync`` for at least two cycles. After power-on the outputs are
unknown until ``rst_sync`` is first asserted, so ``clk`` must run while ``rst_n`` is low.

Only control state is reset. A reset empties the directory with its age queue and full-directory state, the miss table
with its fill request candidate, the direct queue, the complete-sector job queue, the write buffer, the skid buffers
and every
pipeline valid bit, and returns the configuration to its reset values. Data registers and macro contents are not reset,
and buffered data is lost. ``rst_sync`` is ORed into the enable of every clock gate whose registers have a reset value,
so that the reset reaches them while their gate would otherwise be closed.

Every ready and valid output and both status outputs are driven by a flop ANDed with the inverse of ``rst_gate``. It
comes from a twin of the flop that drives ``rst_sync``, loaded from the same settling flop, so it is asserted and
released at the same edges. It drives only the gates of these seven outputs, which keeps the reset tree off their
paths, and it stores the inverse so that synthesis cannot merge the twins. The outputs therefore change only at clock
edges, are low in every cycle in which the logic behind them is in reset, and no port accepts or offers a transfer
then (rule 6). The slice resets its fill and L2 read return logic with the block, and no beat requested before a reset
returns after it. ``rst_n`` reaches only the synchronizer's clear pins and, through their clear arc, the first plain
flop, so its paths are bounded by a maximum delay rather than timed to the clock.

Memories
--------

All 18 macros are ``fakeregfile_64x64``: 64 words of 64 bits, 8.36 x 28 um, one write and one read port, a write mask
for each bit, and every signal pin on the west edge on M4. Each is instantiated through ``wmu_sram_64x64``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Wrapper port
     - Macro pin
     - Use
   * - ``clk``
     - ``rclk``, ``wclk``
     - both ports on the core clock
   * - ``read_enable``, ``read_address[5:0]``
     - ``ren_in``, ``raddr_in``
     - read, sampled at the rising edge
   * - ``read_data[63:0]``
     - ``rdata_out``
     - valid 218 ps after that edge, held until the next read
   * - ``write_enable``, ``write_address[5:0]``
     - ``wen_in``, ``waddr_in``
     - write, sampled at the rising edge
   * - ``write_data[63:0]``, ``write_mask[63:0]``
     - ``wdata_in``, ``wmask_in``
     - data and mask, 1 writes the bit

Data macro ``u_data_w{w}_s{s}`` holds word ``w`` of sector ``s`` of the 64 lines, addressed by line index. Byte-valid
macro ``u_valid_s01`` holds the valid bits of sectors 0 (bits 31:0) and 1 (bits 63:32) of each line, and ``u_valid_s23``
those of sectors 2 and 3. Bit ``b`` of a sector's field is the valid bit of byte ``b``.

A read returns data one cycle after its address. A read and a write of one address at one edge return an unknown word,
and the project's macro model does the same. The RTL never uses such data. The kit gives the macro a typical view only,
so timing derates it by 10%, and every figure that rests on that view (read path timing, hold at the macro inputs,
macro power) is an estimate. Each macro input needs 50 ps of hold at every corner.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Mode
     - Clock
     - Period
     - Case analysis
   * - func
     - ``core_clk`` on ``clk``
     - 888.9 ps
     - ``scan_en`` 0, ``scan_mode`` 0
   * - shift
     - ``scan_clk`` on ``clk``
     - 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1

Both clocks have 27 ps of setup uncertainty and 5 ps of hold uncertainty (10 ps in B0). Setup is timed at SS and hold at
SS, TT and FF. Maximum transition is 90 ps (70 ps in B0).

Test
----

The block has full scan. Every flop except the five flops of ``wmu_reset_sync`` is replaced by a scan flop after
floorplanning. They stay plain and out of the chains, so that no chain passes through the synchronizer or the flops
that settle its output.
After global placement the flops are stitched by location into 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, by the
project's own odb script, about 690 flops a chain by the plan's estimate. Each chain takes an equal stripe of the core
by x, climbs its west half and comes down its east half, so that both ends lie at its pins on the south edge. Along
that path the flops of one clock group follow each other: the registers of one clock gate within one square of the
tree stage's gate tile, which one gate clone drives, or the ungated flops of that square. Neighbours on one leaf of
the tree need no hold buffer in shift, so this order keeps most of the shift paths off the hold repair. ``scan_out``
is tied low in the RTL until stitching. Clock gates are instantiated through ``wmu_clock_gate``, one for each register group with a common enable,
110 in all at MISS_ENTRIES 24. Each gate's test enable is ``scan_en``, which opens every gate during shift.
``scan_mode`` holds ``rst_sync`` inactive so that shift reaches every flop. The macros are not in the chains, and
memory test is out of scope. A scan shift simulation flushes every chain.

The scan flush simulates the gate-level netlist with cell models made from the LVT and SLVT libraries at SS, and the
register files by their simulation model. Each chain is traced in the netlist from ``scan_out[k]`` back to
``scan_in[k]`` through buffers, inverters and scan flops, which gives its length and its number of inverting stages.
With ``scan_mode`` and ``scan_en`` at 1, every chain is shifted from a random state with 0011 repeated, in which one 11
pair is replaced by 00 at a cycle that differs from chain to chain. The flush passes when every scan flop is in exactly
one chain, no net of a chain has a second driver, and each ``scan_out`` shows its stream after exactly as many clocks as
its chain has flops, inverted when the chain's flops and inverters are odd in number.

Floorplan
---------

The outline is a 1.5:1 rectangle with 54% utilization, counting cells, taps and macros over the core area on the routed
layout. It was fixed at RTL freeze from the first full pass (run record "First full pass"), taken at global route,
where the set of cells is final. Scan, the clock tree, design repair and 7,142 hold buffers had added 12% to the placed
cell area, more than the plan's estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - First full pass
   * - Cells after scan, tree, repair and hold buffers
     - 10,789.1 um²
   * - Taps
     - 146.3 um²
   * - Macros, 18 x 8.36 x 28 um
     - 4,213.4 um²
   * - Core at 54%, 15,148.8 / 0.54
     - 28,053.3 um²
   * - 1.5:1 rectangle of that area
     - 205.13 x 136.76 um
   * - Core, on whole rows (0.27 um) and sites (0.054 um)
     - 205.74 x 137.16 um (508 rows, 3,810 sites)
   * - Die, with 1.62 um and 1.08 um margins
     - 208.98 x 139.32 um (29,115.1 um²)

The row count is even, so that the core stays exactly 1.5:1 on whole sites. The first pass's content fills this core
to 53.7%. The hold buffers of the tree stage's margin took it to 54.2% in run 19, so the repair stage on the routed
layout takes out 150 um² of hold buffers that their endpoints can spare. The cells, taps and register files fill 58.3%
of the core in A0 (run 46), 59.1% in B0 (run 48) and 62.7% in the 1.2 GHz grade (run 47), so no level meets the
target.

The datapath is sliced by Hsiao word. Word ``w`` of every sector forms lane ``w``, and lane 0 lies at the west. The
macros stand in two rows across the middle of the core. The north row holds sectors 0 and 1 and the south row sectors 2
and 3. Within a lane, the two macros of a row face each other across a channel of about 12 um (MY on the west, R0 on the
east). The channel holds the lane's macro input registers, their hold buffers and the read multiplexers. A lane is
therefore about 2 x 8.36 + 12 = 29 um wide, and the lanes meet back to back. Each row's byte-valid macro stands between
lanes 1 and 2, mirrored so that its pins face a channel of their own. The two rows take 56 um of the 137 um height.

The north band holds the return-port registers, SEC-DED, merge, encoder and write buffer, lane by lane under the lane's
own ``l2_*`` pins. The south band holds the line directory and the miss table. The ingress skid buffer lies along the
west edge and the fill ports' registers along the east edge.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Layer
   * - west
     - ``xbar_*``
     - M4
   * - east
     - ``fill_*``
     - M4
   * - north
     - ``l2_*``, ordered by lane
     - M5
   * - south
     - ``clk`` at the west corner, ``rst_n``, ``scan_*``, ``stat_*``
     - M5

Signals route on M2 to M7. Pins, macros, blockages and the grid are placed by scripts that find their objects by query.

Clock tree
----------

The clock enters at the south-west corner from the slice spine. The tree is built by the tree builder from the clock
pin, of SLVT buffers, over every ungated flop and every clock gate. A hand-built trunk is not used. Clock wires are
estimated on M5 and routed on M4 to M7.

Clock gates stand at the leaves of the tree. Before the tree is built, each gate of the netlist is cloned into one gate
for each group of at most 24 of its registers within a 20 um tile, sized by its load (ICGx2 up to 6 registers, ICGx3 up
to 12, ICGx5 above) and placed at the middle of its registers, which it drives directly. The clones are legalized
before the tree is built, because the tree builder keeps one gate sink for each location and leaves a second gate at
the same point without a clock. A gate is then one more sink of the tree, and a gated register is clocked one stage after a leaf buffer, as an ungated one is. With the gates higher up,
each gated net got a subtree of its own, the gated branches ended two or three stages deeper than the ungated ones, and
insertion at SS was 423 ps (run record "Clock gates at the leaves"). After the tree, each leaf group (the registers
that one tree buffer drives, or one gate's clock pin) whose latest arrival is early is delayed by buffers put between it
and its driver, until it comes within one buffer (25 ps) of the latest group.

The macros' clock pins are taken off the clock net before the tree is built and are connected to the register tree after
it (R13). Otherwise the tree builder gives them a tree of their own and clocks them early. Any early tap of the macro
clocks, used only if hold buffering would exceed its limit and only within the skew limit, is decided in A0, because B0
may not change the tree.

The targets are 350 ps of insertion delay and 80 ps of skew over every flop and macro clock pin at each corner, with no
pin left out. The plan's estimate is about 300 ps of insertion at SS, and SLVT clock buffers are the margin. Registers
next to the ports are held close to the mean clock arrival, because the port budgets count from it.

Every load of a clock net must stay within 70 ps of transition at SS, because the B0 limit applies to clock nets and B0
may change neither the tree's cells nor their places (R14). The tree builder's 70 ps covers its buffers' outputs, but
the nets of the fourth stage run up to about 140 um to ten or twelve leaf buffers each, and on run 19's extracted layout
three of them read 77.5 to 83.7 ps at their far loads at SS. The repair stage on A0's routed layout therefore splits
every clock net with a load over 60 ps. Its loads are divided at the middle of the longer side of their box, and the
half farther from the driver moves to a copy of the driver, placed at that half's centre and fed from the driver's own
input net. The slew at a far load comes mostly from the wire, and the wire's delay falls with the square of its length.
The 10 ps left under the limit covers the coupling of the signal wires that B0 routes beside them, which in run 22
took the worst load from 58.6 to 60.1 ps. Wider wires were
tried first and broke the kit's rule that metal be rectangular where they met vias of default width (run record
"Repair stage on the routed layout"). The own clock check reads the transition at every load of every clock net, the
tree's own buffers and clock gates included.

The tree builder gives the eleven nets from ``clk`` to the two stages below each root buffer one of two non-default
rules with double spacing on every layer. The detailed router tapers such a net to the default rule at its pins, but
it reads no taper back from a database, so every later routing session would hold each pin access on M1 to M3 to 36 nm,
which a cell pin beside a rail cannot give. Right after detailed routing the flow therefore gives these nets copies of
the two rules that keep the double spacing on M4 to M7, where the clock routes, and take the LEF's width and spacing on
M1 to M3 (``make trunk``). The repair stage, B0 and the grade all route on the copies.

Power grid
----------

Cell rails on M1 and M2 and the macros' M4 supply stripes join vertical M9 straps through via stacks. The supply
pins are the M9 straps, and the sign-off IR check feeds each net over them, so the block's 2% (14 mV of 0.70 V at the
typical corner) is spent below M9, in the rails, the stacks and the macros' stripes. The drop in the top level's grid
above the pins is the top level's own budget. The block is one level, so it takes the whole 2%.

The grid is sized from the workload's power in run 16 (169.0 mW at TT). The register files take 133.0 mW of it,
7.4 mW each (6.2 mW from their Liberty view and the 1.2 mW that the specification adds), and the cells 36 mW.

.. list-table:: Grid figures
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Cell current, 36 mW over about 24,000 um² of rows
     - 2.1 uA/um² on average, up to about three times that in the port and channel logic
   * - Current on one rail, which serves 0.54 um of row height
     - 1.2 uA/um on average, 3.5 uA/um in dense logic
   * - M1 and M2 rails in parallel (0.018 um wide, 1.27 and 0.83 ohm per square)
     - 28 ohm/um
   * - Rail stack from M2 to M9, two cuts on every cut layer but V5, which has one
     - 46 ohm
   * - Register file current, 7.4 mW at 0.70 V
     - 10.6 mA, 0.59 mA on each of its 18 M4 stripes per net
   * - M4 stripe (0.096 um wide, 0.49 ohm per square)
     - 5.1 ohm/um
   * - Macro stack from M4 to M9, four cuts on every cut layer but V5, which has one
     - 20 ohm

V5 has a single cut in every stack, because the kit's only M5 to M6 via rule for a narrow pad allows one cut, and
its wide rule needs a 0.288 um M6 pad that a 0.096 um stripe does not leave room for. V5 then sets a third of the rail
stack and more than half of the macro stack.

A rail is fed where it crosses an M9 strap of its own net. Over a span ``s`` fed at both ends, a rail carrying ``j``
per um drops ``j r s² / 8`` along its length, and each feed point passes ``j s`` through its stack. In the logic west
and east of the macros, VDD and VSS straps stand in pairs at most **11 um** apart, from the core's edge to the macros'
halo, so that no rail ends beyond a strap. At 3.5 uA/um this gives 1.3 mV along the rail and 1.8 mV in the stack. Run
16 had no strap within 26 um of the east edge and 11 um of the west edge, and its worst drops, 27.2 mV on VDD and
37.2 mV on VSS, were there.

The register files set the grid. The solver feeds a macro's current into each of its supply stripes at the macro's
middle, so the current of a stripe runs along it to the nearest stacks. With one strap of each net 1.3 um from the
middle (run 16, and the first grid of run 17), a stripe dropped 6.6 mV along M4 and 12 mV in its stack, 15.8 mV in all.
Each column of register files therefore gets a group of four straps across its middle (VDD, VSS, VDD, VSS, 0.8 um
wide and 1 um apart, the spacing that the rules demand beside any M9 edge longer than 1 um). Each stripe then has two
stacks of each net, 0.9 and 2.7 um from the middle, 25 and 34 ohm away, 14 ohm in parallel, which is 8.5 mV at 0.59 mA.
The group is 6.2 um wide, so its outer straps stay 1.1 um inside the macro and clear of a neighbour's halo, where
pdngen cannot place the stacks.

Each channel between facing columns gets one more group of four, in its middle. Its rails are cut by the macros'
halos to 10 um and fed at four points. Columns that channels join form a chain whose groups stand at one pitch (10.18
um, half the distance between facing columns), because pdngen drops a strap of a separate set that comes within about
3 um of another set. The horizontal M8 straps of the first grid are left out. They lay parallel to the rails and were
joined only to M9, so they carried no current to the cells, and their V8 cuts and pads broke V8.S.1-2 and M8.S.1 beside
the rail stacks. An M8 strap of one net over its own rail stops pdngen's stacks on that rail (PDN-0178), and no legal
M8 width fits between two rails beside the stacks' pads. M8 carries the stacks' pads only.

The rail stacks have two columns of cuts. Their M3 to M7 pads then cover three M3 tracks under each strap, where run
16's stacks of four columns covered six and left the last router markers against them. The macro stacks have four
columns, because an M7 pad may be at most 0.64 um wide (M7.W.2), which run 16's full-width macro stacks broke.

The block has 72 M9 straps, 36 of each net. A strap carries up to about 7 mA, 50 uA per um of its length, and at 0.5
ohm/um it drops ``50 uA/um x 0.5 ohm/um x B² / 8`` between feed points ``B`` apart. The top level must therefore land
its supply on every M9 strap at least every 35 um to keep that drop within 4 mV of its own budget.

Timing budget
-------------

At SS a stage between LVT scan flops has about 700 ps for logic and wire (R16).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 888.9
   * - Setup uncertainty
     - 27
   * - Clock to output, LVT scan flop at SS
     - 73
   * - Setup, LVT scan flop at SS
     - 24
   * - Clock derate, 5% on the paths after common-path pessimism removal
     - about 22
   * - Left before data derate
     - 742.9
   * - Left for logic and wire after 5% data derate (742.9 / 1.05)
     - about 700

The 64-way tag compare, the SEC-DED correction and the Hsiao encoder each fit one stage. The port budgets count from the
mean clock arrival at the block's registers. The slice must therefore launch and capture the block's port signals on a
clock in phase with that arrival, which it gets by feeding ``clk`` early by the block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Interface
     - Input delay
     - Input budget
     - Inside, to pin register
     - Output delay
     - Output budget
     - Inside, from flop
   * - Crossbar
     - 480
     - 409
     - 358
     - 445
     - 444
     - 344
   * - Fill
     - 355
     - 534
     - 483
     - 400
     - 489
     - 389
   * - L2
     - 320
     - 569
     - 518
     - 355
     - 534
     - 434

The budget is the period less the port delay, before uncertainty. An input path inside the block pays 27 ps of
uncertainty and 24 ps of setup from its budget, and an output path pays the uncertainty and 73 ps of clock to output.
Both figures are before the 5% data derate. The reset gating of ready and valid outputs sits on the output paths.
``l2_bank_free`` has 518 ps to the load enable of the 324-flop ``l2_wr`` register, and ``fill_req_ready`` has 483 ps to
that of the 44-flop ``fill_req`` register. Every other port in func mode has 480 ps in and 445 ps out, and every port in
shift mode 5 ns.

The long wires are the 256-bit buses from the west and east pins to each lane, about 150 um at most. Each starts at a
pin register and has a whole stage. The return buses also carry the syndrome trees in F1.

Hold is checked at SS, TT and FF. The 50 ps macro hold sets most of the hold buffering. The plan's estimate is two to
four buffers on each of about 1,500 macro input nets, 4 to 6% of cell area against the 10% limit. A0 repairs hold to its
own limits and leaves room beside the macro inputs for the extra hold buffers of B0.

Each repair works on estimates, so it aims past the limit by what its estimate read better than sign-off's
extraction on the same layout (run record "Timing correlation with sign-off").

.. list-table:: Repair margins
   :header-rows: 1
   :widths: 40 20 40

   * - Repair
     - Margin
     - Gap it covers
   * - Hold, after the tree (placement estimates)
     - 15 ps
     - 5 ps to global routing (run 19) and 8 ps from there to sign-off (run 16)
   * - Setup, at global route
     - 12 ps
     - 6 ps at SS (run 16)
   * - Hold, at global route
     - 10 ps
     - 8 ps at FF (run 16)
   * - Slew, at global route
     - 15% of the limit
     - 8% at the worst pin (run 16)
   * - Hold, repair stage on the routed layout
     - 3 ps (A0), 8 ps (B0, grade)
     - the nets routed again, since the stage reads the same extraction as sign-off, and for B0 and the grade the
       floor of section Hold margin for flat timing

Most hold buffers go in after the tree, because hold repair at global route routes the changed nets again after each
buffer and cannot take thousands of endpoints in reasonable time. The margins that cover the estimates leave many
endpoints with more hold slack than they need once the layout is routed. The repair stage on the routed layout takes
hold buffers out again, those with the most spare slack first, until 150 um² have gone. A buffer comes out only where
the hold slack through it, less its own delay, stays at the stage's 3 ps margin. The clock nets are split in a round
of their own ahead of the repair rounds, so that the removal and the repairs read the routed clock. The flow's final
report reads the same figures as sign-off, since it reads the extracted SPEF for each corner as sign-off does.

Hold margin for flat timing
---------------------------

The GPU top times the block flat, with its netlist and SPEF. The sign-off command's notes on closing (section "asap7,
at 20,000 cells and more") report that flat timing read hold inside a block 4 to 6 ps worse than the block timed
alone. B0 and the 1.2 GHz grade therefore keep at least 6 ps of hold slack at SS, TT and FF in both modes, over their
10 ps of hold uncertainty, on sign-off's extraction. A0's sign-off reads +3.4 ps at FF (run 46), and the
integration notes ask the top to time A0's hold flat at FF.

.. list-table:: Hold margin of the repair stage, B0 and grade
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Floor for flat timing at the top
     - 6.0
   * - Nets routed again by the grade's repair round (1.3 in run 33, 1.4 in run 38)
     - 1.4
   * - One register serving both corners for the port budgets (run 34)
     - 0.2
   * - Repair margin, rounded up
     - 8

The stage reads the constraints after the extracted parasitics, as sign-off does, because ``at_mean_arrival`` picks
the register that the port budgets count from when the SDC is read. Read over a tree without wires, it picked one
that launched the grade's inputs 3.45 ps late at FF, and the stage read their hold that much better than sign-off
(run 34). A round can lose more to routing: B0's first two rounds in run 36 each ended at +4.6 ps. A round that ends
under 6 ps at either corner is therefore followed by another while rounds are left, and ``make check-hold`` fails a
level whose sign-off extraction gives less than 6 ps anywhere.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Target
     - Value
     - Checked by
   * - ``core_clk``, ``scan_clk``
     - 888.9 ps, 10 ns
     - sign-off timing, every mode and corner
   * - Uncertainty
     - setup 27 ps, hold 5 ps (B0 10 ps)
     - sign-off SDC check
   * - Maximum transition
     - 90 ps (B0 70 ps)
     - sign-off electrical check
   * - Port budgets
     - as above
     - sign-off SDC check
   * - Insertion delay, skew
     - 350 ps, 80 ps
     - own script, every clock pin, each corner
   * - Hold buffers
     - under 10% of cell area
     - own script
   * - SLVT cells
     - at most 25%
     - own script
   * - Outline
     - 1.5:1, 54%
     - own script, then a sign-off goal at RTL freeze
   * - Static IR drop
     - 2% on each rail
     - sign-off IR check
   * - Throughput
     - 1,000 sectors in and out per 1,000 cycles
     - testbench ``FIGURE`` lines in the workload run
   * - Fill beat to ``l2_wr_valid``
     - 7 cycles
     - testbench ``FIGURE`` line

The testbench prints ``FIGURE ingress_sectors_per_kcycle``, ``FIGURE egress_sectors_per_kcycle`` and
``FIGURE fill_to_l2_max_cycles``.

B0 stepping
-----------

``wmu_b0`` starts from the routed ``wmu`` database. The outline, pins, macros and the clock tree's topology are frozen.
B0's constraints read A0's and set 10 ps of hold uncertainty and 70 ps of maximum transition. ``make b0`` runs the
flow's repair stage on A0's final database with them: slew, setup and hold repair on sign-off's own extraction, the new
and resized cells placed among the locked unchanged ones, and only their nets routed again. Up to three rounds are
run, each on the routed and extracted result of the one before, until a round leaves no timing or slew miss and at
least 6 ps of hold. B0's hold margin is 8 ps on top of the 10 ps (section Hold margin for flat timing). B0 neither
splits clock nets nor takes hold buffers out, because it may not change the clock tree and needs its hold buffers.
Slew repair buffers a net by its placement estimate, so a net that the router detoured can stay over 70 ps on its
extracted wire, and a round's own routing can take a net over it. The driver of such a pin takes its SLVT twin, after
slew repair and again on the routed result of each round, which is then timed again. The twin has the same footprint
and pins, so no wire changes.
The fill, database, DEF, netlist, SPEF and GDS are then written in ``build/b0``.

B0's rounds route on A0's copies of the clock tree's non-default rules (section Clock tree). A round is clean only
when it leaves no timing or slew miss and no router marker that the stage's input did not hold, compared by type,
layer, nets and place. The stage stops with an error when its last round leaves such a marker, because sign-off holds
a non-default net to the LEF's spacing and would not see it.

Setup must stay clean in both modes, hold must pass at SS and FF with 10 ps, and hold buffers must stay under 10% of
cell area. ``signoff run signoff/wmu_b0.toml`` proves B0's netlist equivalent to A0's synthesized one and compares
the layout with A0's routed database for logic, ports, pins, pin order, outline and the clock tree. ``make check-eco``
counts the instances moved against the 2% limit, checks that every macro is where A0 put it, and lists the cells
added, removed, resized and moved. The stage's report gives the hold and transition slacks before and after each
round. A0 keeps local density near the average, so that the ECO's cells legalize with few moves.

Read with B0's constraints on the stage's own extraction, A0's final layout of run 46 has 2,463 pins over 70 ps at SS
and misses hold at FF by 1.9 ps. The clock nets need no repair, because A0 builds the tree for B0's limit (section
Clock tree). In run 48 the stage stopped after two rounds, with five drivers swapped for slew on the routed result of
the first and one after repair in the second. Sign-off passed B0 with 29 checks (run record "Runs 47 and 48").

.. list-table:: B0, run 48
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup at SS, TT and FF
     - +0.7, +115.9 and +163.9 ps
   * - Hold at SS, TT and FF, both modes
     - +21.6, +12.6 and +8.0 ps
   * - Worst transition
     - 67.4 ps
   * - Static IR drop, VDD and VSS
     - 1.23% and 1.31% at 176.1 mW
   * - Insertion and skew at SS, TT and FF (own check)
     - 313.5 and 52.4, 243.0 and 40.7, 204.4 and 34.6 ps
   * - Hold buffers, SLVT share (own check)
     - 4.75% of cell area, 9.70% of cells
   * - ECO (``make check-eco``)
     - 2,852 cells added, 118 resized, 56 moved (0.06%)

1.2 GHz speed grade
-------------------

``wmu_1200`` is A0's RTL (MISS_ENTRIES 24) implemented at 833.3 ps (1.2 GHz) at SS, 0.63 V, 100 C
with 5% OCV, for a GPU whose slices run at 1.2 GHz and keep A0's slot. It keeps A0's function, testbench, reference
model, register files, outline (208.98 x 139.32 um), pins with their positions and layers, modes, 16 scan chains and
clock gating, and A0's targets for insertion delay, skew, hold buffers, SLVT share and IR drop. From B0 it takes 10 ps
of hold uncertainty and 70 ps of maximum transition on every net, clock nets included. The grade is built in
``build/wmu_1200`` by the same flow as A0 (``make grade-TARGET``) with its own constraints, ``grade/func.sdc`` and
``grade/shift.sdc``, and is judged by ``signoff/wmu_1200.toml``, whose ``[frozen]`` table holds its pins, pin order,
ports and outline to A0's routed database. A0 and B0 do not read the grade's settings.

Budgets
~~~~~~~

The port budgets scale with the period by 15/16. At SS a stage between LVT scan flops has about 655 ps for logic and
wire, 45 ps less than A0's, and one between SLVT scan flops about 674 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - LVT flops (ps)
     - SLVT flops (ps)
   * - Period
     - 833.3
     - 833.3
   * - Setup uncertainty
     - 27
     - 27
   * - Clock to output at SS
     - 73
     - 57
   * - Setup at SS
     - 24
     - 20
   * - Clock derate after common-path pessimism removal
     - about 22
     - about 22
   * - Left before data derate
     - 687.3
     - 707.3
   * - Left for logic and wire after 5% data derate
     - about 655
     - about 674

The SLVT figures scale A0's LVT ones by the Liberty tables of ``SDFHx1`` at 20 ps of clock slew and 2.9 fF, where
clock to output is 53.6 ps in SLVT against 68.1 ps in LVT and setup 18.4 ps against 21.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Interface
     - Input delay
     - Input budget
     - Inside, to pin register
     - Output delay
     - Output budget
     - Inside, from flop
   * - Crossbar
     - 450
     - 383.3
     - 332.3
     - 417
     - 416.3
     - 316.3
   * - Fill
     - 333
     - 500.3
     - 449.3
     - 375
     - 458.3
     - 358.3
   * - L2
     - 300
     - 533.3
     - 482.3
     - 333
     - 500.3
     - 400.3

The columns are read as in section Timing budget. ``l2_bank_free`` has 482 ps to the load enable of the ``l2_wr``
register, and ``fill_req_ready`` 449 ps to that of ``fill_req``. The other ports in func mode have 450 ps in and 417 ps
out, and every port in shift mode 5 ns. Hold is checked at SS, TT and FF with 10 ps of uncertainty.

Threshold-voltage plan and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 55.6 ps taken from A0's cycle is found by physical means. After each setup repair of the tree and global route
stages, every LVT cell on a path still under 10 ps (tree) or 17 ps (global route) of setup slack takes its SLVT twin,
flops at both ends included, worst path first, up to 20% of the cells; a second setup repair follows. The repair stage
on the routed layout does the same at 10 ps, and since a twin has the same footprint no wire changes. The remaining 5
points of the 25% limit are left to the repairs' own swaps. Run 26 measured 10.5% SLVT at global route.

A leaf clock gate's enable is checked against the gate's own clock, one stage ahead of its registers. Where an enable
misses 10 ps after the tree's repairs and the gate's registers launch with two balancing steps to spare beyond that,
the gate gets one more padding buffer, so that it and its registers are clocked about one step later, ending at most
10 ps after the latest group. The floorplan, macros, pins and grid are A0's.

The tree stage pads each early group of registers to within one step of the latest, and some of those groups launch
the line directory's drain choice. The repair stage's first round, on the routed and extracted tree, therefore takes
out a padding buffer whose registers launch a path short of setup, if their own inputs can spare the buffer's delay
and 5 ps, and if the earliest of them stays within 70 ps of the latest clock pin, 10 ps inside the skew limit. The
registers then hang on the net above the buffer, about 29 ps earlier at SS, and hold on the paths that they launch is
repaired in the next rounds.

The repair stage on the routed layout uses an 8 ps hold margin with the constraints read over the wires (section Hold
margin for flat timing). It routes any net left without a wire in a routing session of its own and stops if one is still
open, because in a first repair round of the grade the detailed router took up the wire of ``l2_wr_data[27]``, which the
round had not changed, and left the net open without a marker (run 32). A router marker that a round leaves between a
net and a cell's own shapes, which no unchanged cell could give way to, is taken away in the next round by moving the
net's cells beside it with a free site on either side (runs 35 and 38).

Results
~~~~~~~

The grade misses the period in run 47. The repair stage's own timing on the extracted wires ends at -31.4 ps of setup at
SS (TNS -3.54 ns), with +7.7 ps of hold at FF and no pin over 70 ps, and sign-off has not been run on it. The limiting
paths start at the line directory's ``drain_line`` and ``front_stamp_q`` registers and run through the age compare and
the drain choice into ``line_state_q``, ``back_line_q`` and ``back_mask_q`` (run record "Runs 47 and 48"). The own
checks passed the tree, hold buffers and SLVT share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item, run 47
     - SS
     - TT
     - FF
   * - func setup, the stage's own timing (ps)
     - -31.4
     - not read
     - +160.7
   * - hold, with 10 ps of uncertainty, func (ps)
     - +25.6
     - not read
     - +7.7
   * - insertion / skew (ps)
     - 339.1 / 56.8
     - 263.0 / 47.3
     - 221.4 / 42.2

SLVT cells are 14.79% of 102,934, hold buffers 7.48% of the cell area, and the cells, taps and register files fill
62.7% of A0's core, against the outline target of 54%.
