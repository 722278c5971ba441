The ordering rules are checked in two Murphi models with rumur before the directory, miss table and merge RTL
are written. The message model checks the protocol between the directory, the miss table, the slice and the
write buffer with every unit step atomic. The pipeline model checks one line cycle by cycle, with the stalls and
bypasses of the micro-architecture. ``formal/run.sh`` generates each verifier, compiles it with
``gcc -O2 -mcx16``, runs it with four threads and a limit of five minutes, and fails on any violation, deadlock,
tool error or time-out. Outputs go to ``build/model``.

Bytes are modelled by value. A byte holds the number of the write that last wrote it (0 for the bank's reset
contents), and macro contents that no write has set hold a separate unknown value. Every bank write of a sector
is checked to be the reset contents overlaid with writes 1 to k to that sector in arrival order (data), with k
never falling from one bank write of the sector to the next (rule 1). Once everything has drained the bank must
hold the last write of every byte. Idle record fields are undefined, so a read of a stale field stops the check.

Message model
~~~~~~~~~~~~~

``formal/wmu_messages.m`` has the W1 compare and directory update with the line-buffer write, the drain, the
complete path, the fill request register, the slice, both return ports with their two-entry skid buffers, the
fill path from F1 to the encoder, and the encoder, write buffer and ``l2_wr`` register as one in-order queue of
four. The slice returns each requested sector once, on either port, in any order, with the bank contents at the
request's transfer. A beat for an entry that is not live, or for a sector that is not wanted or already merged,
is dropped. Any other message that the receiving state does not expect is an error.

.. list-table:: Message model
   :header-rows: 1

   * - Item
     - Value
   * - Line addresses, directory lines, miss entries
     - 2, 2, 2
   * - Sectors per line, bytes per sector
     - 2, 2 (masks low, high, full)
   * - Writes, queue slots, skid entries per port
     - 4, 4, 2
   * - States, time
     - 3,968,349 states in 155 s (liveness included)

A variant with one directory line, which exercises the W1 stall on a full directory, gives 683,189 states in
21 s without error. The model leaves out ECC, configuration packets, reset, the zero mask and all timing. The
drain policy is replaced by a drain of any drainable line at any time, which includes oldest first.

The invariants are data and order as above, at most one live miss entry per line (rule 2), no queued write for
a sector whose fill has been requested and not merged (rule 3), agreement of the directory's WANTED sectors with
the live entries, and a drained bank that holds every write. Deadlock is checked by rumur, and the liveness
property requires that every state can reach the state in which all writes have been taken and drained.

Removing the rule 3 compare from the fill request gives a trace of four steps: a full write to A.0 queued for
the bank, a partial write to A.0, the drain, and a fill request that would read the bank without the first
write. Letting the drain ignore live entries gives two live entries for one line in ten steps. Removing the
live-entry compare from the direct-path decision gives no failure at this level. A line stays in the
directory until its last merged sector has entered the in-order queue, so a direct write can only follow it.
The compare is kept, because the pipeline does not give that order for free.

Pipeline model
~~~~~~~~~~~~~~

``formal/wmu_pipeline.m`` models line A cycle by cycle. One rule is one clock edge, and every decision reads
the registers as they were before it. It contains W1, the W2 macro input register with the collision stall,
the data and byte-valid macros (unknown contents at power-up, unknown read data on a read and write of one
word at one edge), the directory states, the drain (valid read at edge d, classification at d+1), the complete
path register, the miss entry, the fill request register, the slice, F1 to F3 with the fold at e2 and e3, the
encoder, the two-entry write buffer and the ``l2_wr`` register. Full writes to another line take the direct path
and only compete for the encoder. Inputs (write offered, beat, ``l2_bank_free``, ``fill_req_ready``, drain start)
are free in every cycle.

.. list-table:: Pipeline model
   :header-rows: 1

   * - Item
     - Value
   * - Sectors (one byte-valid macro pair), bytes per sector
     - 2, 2
   * - Writes to line A, writes to another line
     - 4, 1
   * - Miss entries, write buffer, egress slots
     - 1, 2, 4
   * - States, time
     - 4,105,572 states in 79 s

The two return ports are folded into one, which is what the one-ready grant gives the fill path, and W0 and the
skid buffers are left out. One miss entry is enough because a line has at most one live entry. The model leaves
out ECC, configuration, timeout and watermark, a full directory and the sharing of macros between lines.
The liveness property was dropped here because its proof did not finish within the limit at this size, so only
rumur's deadlock check applies.

Besides data, order and rule 3, the model checks that a beat accepted with the bank free afterwards reaches
``l2_wr_valid`` within 7 edges (the worst case reached is 5), that the egress never holds more sectors than it
has slots, that the merge register always finds the encoder free, and that no write lands on a freed line or
on a sector the directory holds EMPTY.

.. list-table:: Broken copies
   :header-rows: 1

   * - Removed
     - Result
   * - Collision stall
     - A drain reads the valid word at the edge a write lands, gets unknown bits, sends both sectors as complete
       with stale bytes (11 edges)
   * - Directory update in W1 (moved to W2, R1)
     - A full write behind a partial one misses the directory and goes direct, and the later drain writes the
       older bytes over it (13 edges)
   * - Fold in the merge window
     - A write landing at e3 is missing from the merge and lands on a closed sector (12 edges)
   * - Fill path first at the encoder
     - A direct write takes the encoder when the merge register needs it, and the fill path has no stall
       (12 edges)

Each counterexample is a testbench case in ``tests/cases``.

Two violations were found in the micro-architecture as first written, and the rules below remove them. First,
a drain that starts while a first write to the line waits in W2 (held there by the drain's own read) reads a
valid field that the write is about to replace, and sends a partial sector as complete with stale bytes. A drain
therefore does not read a line's valid words while W1 or W2 holds a write that found its sector EMPTY. Second, a
write that passes W1 while its sector is WANTED or COMPLETE_PENDING and lands after the sector's read closes it
was lost, because the line could be freed at the close. Reopening the sector when the write lands does not
repair it, because the write behind it still finds the sector EMPTY in W1 and clears the valid bits of the first.
The sector is therefore reopened at the close edge itself: when the merge register passes to the encoder (e3),
or when a complete read is captured, the sector becomes BUFFERED instead of EMPTY if W2 holds a write to it that
does not land and fold at that edge, or if W1 passes a write to it to W2 at that edge.

The following decisions were also made for the model, and the RTL must follow them:

* The merge closes the sector at e3. Writes landing at e2 or e3 fold, and later ones are new partial writes.
* The complete path does not fold. Writes landing after its read are new partial writes under the rule above.
* The return ready is high only if the encoder, write buffer and ``l2_wr`` register can take every beat in F0
  to F3 plus one more. Complete and direct sectors enter the encoder only if that room is left, so the fill path
  never stalls and the merge window stays at fixed edges.
* The rule 3 compare also covers the complete-path register ahead of the encoder.
* The drain classifies at d+1 the sectors that the directory holds BUFFERED at that edge.
* A write held in W1 makes its directory update at the edge at which it leaves W1.
