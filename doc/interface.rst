Paihia-WMU interface
====================

The block is the module ``wmu`` with one parameter, MISS_ENTRIES (24, legal 24 to 48). Every port is synchronous to
``clk`` except ``rst_n``. In func mode ``clk`` carries ``core_clk`` (888.9 ps) and in shift mode ``scan_clk`` (10 ns).

Addresses and data
------------------

The physical address is 40 bits. A sector address is bits 39:5 (35 bits) and is what ``xbar_req_addr`` and
``l2_wr_addr`` carry. A line address is bits 39:7 (33 bits) and is what ``fill_req_line`` carries. The sector index is
bits 6:5, which is bits 1:0 of the sector address. Data bit ``8b+i`` belongs to byte ``b`` (0 to 31), and mask bit
``b`` enables byte ``b``. Word ``w`` (0 to 3) of a sector is ``data[64w+63:64w]``, and its check bits are
``check[8w+7:8w]`` in the (72,64) Hsiao code given in the specification's ECC section.

Handshakes
----------

A transfer takes place at a rising edge of ``clk`` at which valid and ready (or ``l2_bank_free``) are both high. A
sender holds valid and its payload unchanged until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Ports
     - Rule
   * - ``xbar_req_*``
     - The crossbar sends. ``xbar_req_ready`` comes from a flop.
   * - ``fill_req_*``
     - The block sends from flops. ``fill_req_ready`` is not registered. It may change in every cycle and directly
       enables the load of the next request in the cycle of a transfer.
   * - ``fill_rsp_*``, ``l2_rd_*``
     - The slice sends. Both readies come from flops, and at most one of them is high in any cycle. A ready is given
       only if the two skid buffers together will hold at most one beat after the edge. It goes to the port whose
       valid is high in the cycle before the edge that loads it, so a port that keeps its valid high keeps its ready.
       When both ports or neither offer a beat, it goes to the other port than the last ready given.
   * - ``l2_wr_*``
     - The block sends from flops. ``l2_bank_free`` is not registered. It may change in every cycle and directly enables
       the load of the next word in the cycle of a transfer.

Ports
-----

Every output is a flop. Each ready and valid output and each status output is that flop ANDed with the inverse of a copy
of the synchronized reset, so it changes only at rising edges of ``clk``. The Reset column gives the value while the
synchronized reset is asserted. Payload outputs are not reset and are unknown until their register is first loaded.

Clock, reset, test and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 9 15 8 28

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Registered
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - n/a
     - n/a
     - n/a
     - Core clock, scan clock in shift mode. At the west corner.
   * - ``rst_n``
     - in
     - 1
     - south
     - none
     - two-flop synchronizer
     - n/a
     - Reset, active low, taken asynchronously. The block enters and leaves reset at clock edges.
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk``
     - no
     - n/a
     - Shift enable of every scan flop and test enable of every clock gate. 0 in func mode.
   * - ``scan_mode``
     - in
     - 1
     - south
     - ``clk``
     - no
     - n/a
     - Test mode. Holds the synchronized reset inactive. 0 in func mode.
   * - ``scan_in``
     - in
     - 16
     - south
     - ``clk``
     - scan flop
     - n/a
     - Input of chain ``k`` on bit ``k``. 0 in func mode.
   * - ``scan_out``
     - out
     - 16
     - south
     - ``clk``
     - scan flop
     - none
     - Output of chain ``k`` on bit ``k``. Tied low in the RTL, stitched in layout.
   * - ``stat_ecc_corrected``
     - out
     - 1
     - south
     - ``clk``
     - yes
     - 0
     - One-cycle pulse for each beat with at least one corrected word.
   * - ``stat_ecc_uncorrectable``
     - out
     - 1
     - south
     - ``clk``
     - yes
     - 0
     - One-cycle pulse for each beat with at least one poisoned word.

``stat_ecc_corrected`` is high in the cycle that starts two edges after the beat is admitted to F1 (``e2``), and
``stat_ecc_uncorrectable`` in the cycle that starts one edge after the merged sector enters the encoder register
(``e4`` when the merge register is not held). Pulses for successive beats can come in successive cycles. A dropped
beat gives no pulse.

Crossbar requests
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 9 15 8 28

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Registered
     - Reset
     - Meaning
   * - ``xbar_req_valid``
     - in
     - 1
     - west
     - ``clk``
     - yes
     - n/a
     - Request offered.
   * - ``xbar_req_ready``
     - out
     - 1
     - west
     - ``clk``
     - yes
     - 0
     - Request accepted at an edge where both are high.
   * - ``xbar_req_op``
     - in
     - 2
     - west
     - ``clk``
     - yes
     - n/a
     - 0 sector write, 3 configuration packet, 1 and 2 reserved.
   * - ``xbar_req_addr``
     - in
     - 35
     - west
     - ``clk``
     - yes
     - n/a
     - Sector address. Ignored for op 1, 2 and 3.
   * - ``xbar_req_mask``
     - in
     - 32
     - west
     - ``clk``
     - yes
     - n/a
     - Byte mask. Ignored for op 1, 2 and 3.
   * - ``xbar_req_data``
     - in
     - 256
     - west
     - ``clk``
     - yes
     - n/a
     - Sector data, or the configuration fields for op 3.

Fill requests and DRAM returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 9 15 8 28

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Registered
     - Reset
     - Meaning
   * - ``fill_req_valid``
     - out
     - 1
     - east
     - ``clk``
     - yes
     - 0
     - Fill request offered.
   * - ``fill_req_ready``
     - in
     - 1
     - east
     - ``clk``
     - no
     - n/a
     - Request taken at an edge where both are high.
   * - ``fill_req_id``
     - out
     - 6
     - east
     - ``clk``
     - yes
     - none
     - Miss entry, 0 to MISS_ENTRIES-1.
   * - ``fill_req_line``
     - out
     - 33
     - east
     - ``clk``
     - yes
     - none
     - Line address.
   * - ``fill_req_sectors``
     - out
     - 4
     - east
     - ``clk``
     - yes
     - none
     - Bit ``s`` set for each sector wanted. Never zero.
   * - ``fill_rsp_valid``
     - in
     - 1
     - east
     - ``clk``
     - yes
     - n/a
     - DRAM fill beat offered.
   * - ``fill_rsp_ready``
     - out
     - 1
     - east
     - ``clk``
     - yes
     - 0
     - Beat accepted at an edge where both are high.
   * - ``fill_rsp_id``
     - in
     - 6
     - east
     - ``clk``
     - yes
     - n/a
     - Miss entry of the beat.
   * - ``fill_rsp_sector``
     - in
     - 2
     - east
     - ``clk``
     - yes
     - n/a
     - Sector index of the beat.
   * - ``fill_rsp_data``
     - in
     - 256
     - east
     - ``clk``
     - yes
     - n/a
     - Sector data.
   * - ``fill_rsp_check``
     - in
     - 32
     - east
     - ``clk``
     - yes
     - n/a
     - Check bits of the four words.

L2 data bank
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 9 15 8 28

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Registered
     - Reset
     - Meaning
   * - ``l2_rd_valid``
     - in
     - 1
     - north
     - ``clk``
     - yes
     - n/a
     - Bank read beat offered.
   * - ``l2_rd_ready``
     - out
     - 1
     - north
     - ``clk``
     - yes
     - 0
     - Beat accepted at an edge where both are high.
   * - ``l2_rd_id``
     - in
     - 6
     - north
     - ``clk``
     - yes
     - n/a
     - Miss entry of the beat.
   * - ``l2_rd_sector``
     - in
     - 2
     - north
     - ``clk``
     - yes
     - n/a
     - Sector index of the beat.
   * - ``l2_rd_data``
     - in
     - 256
     - north
     - ``clk``
     - yes
     - n/a
     - Sector data.
   * - ``l2_rd_check``
     - in
     - 32
     - north
     - ``clk``
     - yes
     - n/a
     - Check bits of the four words.
   * - ``l2_wr_valid``
     - out
     - 1
     - north
     - ``clk``
     - yes
     - 0
     - Bank write offered.
   * - ``l2_bank_free``
     - in
     - 1
     - north
     - ``clk``
     - no
     - n/a
     - Bank takes the write at an edge where both are high.
   * - ``l2_wr_addr``
     - out
     - 35
     - north
     - ``clk``
     - yes
     - none
     - Sector address.
   * - ``l2_wr_data``
     - out
     - 256
     - north
     - ``clk``
     - yes
     - none
     - The whole sector.
   * - ``l2_wr_check``
     - out
     - 32
     - north
     - ``clk``
     - yes
     - none
     - Check bits of the four words.

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Op
     - Request
   * - 0
     - Sector write. Any mask is legal. A write with a zero mask is accepted and discarded.
   * - 1, 2
     - Reserved. Accepted and discarded.
   * - 3
     - Configuration packet. Address and mask are ignored.

The block sustains one accepted sector write per cycle, with ``xbar_req_ready`` held high, and one sector leaving on
``l2_wr`` per cycle while ``l2_bank_free`` stays high. This holds at every legal timeout and watermark for direct
writes, for partial writes that each write a sector once and for any mix of the two, when ``fill_req_ready`` stays high
and the slice offers every beat within 10 cycles of its request's transfer, once the directory has filled for the first
time after its queue was empty.

A write takes the direct path when all 32 mask bits are set and its line is neither buffered nor in a live miss entry.
It waits in a two-entry direct queue for an F1 cycle that no beat or complete sector takes, so the fill traffic does
not hold the crossbar. When the queue is full, the write is buffered in the line buffer as a complete sector instead.

.. list-table:: Latencies without stalls, in edges from the transfer
   :header-rows: 1
   :widths: 60 40

   * - Path
     - ``l2_wr_valid`` or ``fill_req_valid`` from
   * - Direct write, accepted at ``a``
     - ``a+6`` (``l2_wr_valid``)
   * - Fill beat, accepted at ``e0``
     - ``e0+4`` (``l2_wr_valid``)
   * - Partial write with watermark 0, accepted at ``a``
     - ``a+8`` (``fill_req_valid``)
   * - Complete sector, from the drain's classification edge
     - 4 edges (``l2_wr_valid``)

The partial write lands in the line buffer at ``a+3``. Its line entered the age queue at ``a+2``, is classified at
``a+5`` from the sector states, and its miss entry is allocated at ``a+6``. The block drains up to one line per cycle.
A line with a sector written more than once with partial masks has its byte-valid words read first, which adds at
least one edge. A sector that a full-mask write has made complete needs no read.

Configuration registers
-----------------------

The configuration registers are written only by configuration packets and cannot be read. Data bits of the packet not
listed here are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 24 40

   * - Field
     - Packet bits
     - Reset
     - Meaning
     - Takes effect
   * - ECC enable
     - ``data[0]``
     - 1
     - 1 checks and corrects return beats.
     - Sampled into a miss entry at the edge at which its fill request transfers. Every beat of that fill is checked,
       or not, by the stored value.
   * - Merge timeout
     - ``data[31:16]``
     - 1024
     - A line is drained when its age in cycles reaches this value. A line's age is 1 in its first cycle in the
       queue, so by a timeout ``T`` a front line queued at edge ``q`` is drained in the cycle that ends at
       ``q+max(T,3)``, when nothing else holds it then (its own live miss entry, a drain in progress, a byte-valid
       read or a full complete-sector queue).
     - On the drain choice from the cycle after the packet leaves W1.
   * - Drain watermark
     - ``data[38:32]``
     - 48
     - Lines are drained while at least this many wait in the age queue. Values above 64 act as 64, and 0 drains each
       line from its third cycle in the queue.
     - On the drain choice from the cycle after the packet leaves W1.

The front line of the age queue is drained while at least the watermark's number of lines wait and it is in its third
cycle or later, so a quiet directory lets up to 63 lines wait, and a stream of new lines keeps up to two more waiting
than the watermark's number less one. A directory with no free line drains its front line as soon as nothing holds it. Once a write has found no
free line, the front line is also drained while 32 or more lines wait, until the age queue is next empty, because a
drained line is freed only when its sectors have been written and a directory that drains only when full takes one
write in two cycles. The
drain policy is visible at the ports only through timing. With the longest timeout (65535) and watermark 127, 65
distinct partial lines still all reach ``l2_wr``, because the 65th forces a drain.

Fills and returns
-----------------

A drained line with partial sectors gets one fill request. The slice returns each requested sector exactly once, and
sends no other beat, on either return port, in any order and after any delay. The beat carries the bank's contents,
data and check bits, as they were when the request transferred, and it may contain errors. A beat whose id is not a
live entry, or whose sector is not wanted or has already been merged, is accepted and dropped, with no write and no
pulse. A beat that arrives after its id has been allocated again is taken as the new entry's.

A beat accepted at an edge reaches ``l2_wr_valid``, merged, within 7 cycles whenever ``l2_bank_free`` is held high.

Results on ``l2_wr``
--------------------

``l2_wr_addr`` is a sector address, ``l2_wr_data`` the whole sector and ``l2_wr_check`` its check bits. Writes to one
sector reach ``l2_wr`` in arrival order and the bytes of the last write win. Several writes may be merged into one
transfer. Every transfer of sector ``S`` therefore equals the bank's contents of ``S`` before the traffic, overlaid with
writes 1 to ``k`` to ``S`` in arrival order, for some ``k`` that never decreases from one transfer of ``S`` to the next.
When all traffic has drained, the bank holds the bytes of every write, the last write winning.

A sector that a write with all 32 mask bits set has made complete, or that is found complete when its line's byte-valid
words are read at the drain, is written without a fill. A sector completed by a partial write that lands at the edge of
its line's classification from the states gets a fill, over which it is merged. A partial sector is merged over its corrected beat. Check bits are always regenerated, and poisoned only as the
specification's ECC section states. For the same sector contents, ``l2_wr_check`` differs from the clean code only in a
poisoned word, where it is the clean check byte XOR ``8'h03``.

Reset
-----

The synchronized reset is asserted from the second rising edge after ``rst_n`` falls and released at the fourth rising
edge after it rises, each one edge later if ``rst_n`` changes too close to an edge. While it is asserted, every ready
and valid output and both status outputs are low, and no transfer takes place on any port. Before it is asserted the
block works normally, and a transfer at the first or second rising edge after ``rst_n`` falls takes place. After
power-on the outputs are unknown until the second rising edge after ``rst_n`` falls, so ``clk`` must run during reset.
The reset clears the directory, the miss table, the write buffer and the skid buffers and returns the configuration to
its reset values. Buffered data is lost. The slice must reset its return logic with the block, so that no beat requested
before a reset is returned after it, and its return outputs must stay synchronous to ``clk`` while it is in reset. At
the edge after the reset ends, ``xbar_req_ready`` and one of the two return readies rise. A request offered in the first
cycle after the reset ends is accepted as soon as its ready is high, and is handled normally.

Requests that meet
------------------

Stage names and edges (``a``, ``e0`` to ``e4``, ``d``, ``r``) are those of the specification's pipelines.

Two writes to one sector
~~~~~~~~~~~~~~~~~~~~~~~~

They reach ``l2_wr`` in arrival order and the later bytes win, in one transfer or in
several. A write sees the directory as left by the write before it, even in the next cycle, because W1 corrects the
compare made on the skid head with the line that the write ahead took at the same edge. A partial write followed by a
full-mask write, or the reverse, in either sector order, is therefore never reordered.

A write and a merge in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome depends on where the write is when the merge's line-buffer read is captured at ``e1``. The sector is
EMPTY from ``e1``. With no other traffic, a write accepted at edge ``a`` lands at ``a+3``, and a beat accepted at ``e0``
is read at ``e1 = e0+1``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Outcome
   * - Lands at ``e0`` or earlier
     - The write is in the line buffer when it is read, and is in the merged sector.
   * - Would land at ``e1``
     - The write meets the read of its word, waits in W2 and joins at F2. It is in the merged sector. A write to the
       other sector of the pair waits the same way, lands at ``e2`` and is not merged.
   * - In W2 during F2 or while F3 holds the sector
     - Joins the merge without writing the line buffer. It is in the merged sector.
   * - Reaches W2 after the merge register has passed the sector on
     - A new partial write. It reaches ``l2_wr`` in a later transfer of the sector, after the merged one.

A write that leaves W1 after ``e1`` finds the sector EMPTY, whether it joins or lands. The same outcomes
hold for the read of a complete sector, counted from its read edge ``r``.

Both return ports in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only one ready is high in a cycle, and only one beat is accepted. When both ports
keep a beat waiting, the readies alternate, as long as the two skid buffers together will hold at most one beat after
the edge. F1 takes the beat that arrived first. The order of beats from the two ports is free, and the slice may return
the sectors of one fill on different ports.

A fill beat and a drain
~~~~~~~~~~~~~~~~~~~~~~~

The fill beat goes first. A drain that must read a line's byte-valid words does so only in a cycle in which no beat is
in F1. A complete-sector read takes F1 only when neither return skid buffer holds a beat and its line has no write in
the direct queue, and a queued direct write only when, in addition, no such complete sector waits. A line whose sectors were each
written once with a partial mask, or made complete by a full-mask write, is drained without that read, in any cycle.
The 7-cycle bound holds for every beat.

A configuration packet and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet stays in order with the writes and takes one request slot. A fill
whose request transferred before the packet was accepted uses the old ECC enable. A fill whose request transfers after
the packet has left W1 uses the new one. The packet leaves W1 at ``a+2`` without stalls, but it can wait behind held
writes, so for a request that transfers in between either value is correct, and a testbench must accept both. Timeout
and watermark changes are visible only in timing.

Reset and traffic
~~~~~~~~~~~~~~~~~

A reset ends every transfer. A transfer at the first or second rising edge after ``rst_n`` falls takes
place normally. A word taken by the bank then stays written, and a request or beat taken by the block is cleared by
the reset, as the slice is reset at the same time. Requests accepted before the reset, buffered data and outstanding
fills are lost. Nothing is written to ``l2_wr`` after the reset for a
request accepted before it.

A beat for an entry that is not live, or a sector not wanted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat is accepted like any other, takes F1 for one cycle,
and is dropped there with no read, no write and no pulse. This includes a second beat for a sector already merged.
A dropped beat in F1 delays a drain read by a cycle, and can hold a write in W2 for a cycle.

``l2_bank_free`` toggling
~~~~~~~~~~~~~~~~~~~~~~~~~

``l2_wr_valid`` and the payload stay unchanged until an edge with ``l2_bank_free`` high.
At that edge the word transfers and the next word, if any, is loaded. Each word transfers once and none is skipped, even
when ``l2_bank_free`` changes in every cycle. ``l2_bank_free`` high while ``l2_wr_valid`` is low has no effect.

``fill_req_ready`` toggling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same holds for ``fill_req_valid`` and its payload. Each request transfers exactly
once, whatever the pattern of ``fill_req_ready``.

Full directory or miss table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that needs a new line while all 64 are allocated waits in W1, and
``xbar_req_ready`` falls once the skid buffer is full. The line at the front of the age queue is drained, and lines
are then drained down to 31 waiting, as the configuration section states. A drain waits for a free miss entry, even
for a line whose sectors are all complete, and waits while its line has a live entry. Both resolve because the slice
returns every requested sector. A line that is written in every cycle holds the lines behind it for at most one fill's
life each time it reaches the front, because a drain that finds a write to the line in W2 queues the line again at the
tail.
