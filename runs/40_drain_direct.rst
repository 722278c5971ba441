Run 40: drain and direct path repairs
=====================================

The testbench gained three checks: a line queued behind a line written in every cycle, or every second cycle, must be
requested within its timeout plus 64 cycles (``hot``), a stream of partial writes at the reset configuration with
beats taken within 12 cycles must keep one sector in and one out per cycle, and so must streams with 10% and 50%
direct writes (``workload``). On the RTL frozen at ``b3de2c5`` all three failed:

.. code-block:: text

   error: cycle 19156: hot line written every 1 cycles, timeout 0: the line behind it was not requested in 3,000 cycles
   error: cycle 23017: hot line written every 2 cycles, timeout 0: the line behind it was requested 724 cycles after its write
   FIGURE reset_config_ingress_sectors_per_kcycle 817
   FIGURE mixed_10_ingress_sectors_per_kcycle 669
   FIGURE mixed_50_ingress_sectors_per_kcycle 758

The three faults are rows R30 to R32 of the design review, and the RTL was changed after the freeze for them.

Causes
------

A drain that found a write to the front line still in W2 allocated the miss entry but left the line at the front with
its old stamp. The live entry then blocked every drain behind it until it retired, the line was due again at once, and
its next drain again found a write in W2, so the queue never moved. The line now leaves the front and enters the queue
again at the tail in the same edge.

A line is freed only when its fill has been written, about 12 cycles plus the fill latency after its drain. At the
reset watermark of 48 the queued lines and the lines being written need more than 64, so the directory filled and was
drained only in cycles with no free line. A freed line stopped the drain for a cycle, and drains and allocations
alternated. Once a write has found no free line, the front line is now also due while 32 or more lines wait, until
the queue is next empty. A threshold of 40 left partial streams with beats offered 10 cycles after their request at
962 sectors per 1,000 cycles, and 44 gave 817 at 10 cycles and 917 at 7, so 32 was taken. A first version that drained
while four or fewer lines were free drained lines that the interface lets wait (63 lines at watermark 64).

A direct write left W1 only while the merge register was empty. With a beat returning for nearly every partial write
the merge register was busy in almost every cycle, the write waited in W1, and the crossbar stalled until the returns
paused.

Attempts on the direct path
---------------------------

Each attempt was judged on the ``workload`` run and on a sweep of steady streams (``scripts/stream_sweep/run.sh``: four
seeds, direct shares of 0 to 90%, watermarks 0 to 127, beats offered 3 to 12 cycles after their request).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Attempt
     - ``workload``, 50% window
     - Result
   * - 1. A direct write that finds the merge register busy is buffered as a complete sector, known complete from a
       per-sector flag without a byte-valid read, and read by a queue of complete jobs between beats.
     - 1,000 in, 998 out
     - Kept. A cycle with no beat and no job waiting still idles ``l2_wr``.
   * - 2. A second entrance to the write buffer for direct writes, with the check bits generated ahead of the
       ``l2_wr`` register and the write buffer four deep.
     - 1,000 in, 999 out
     - Dropped. The reserve in the write buffer is used by the same empty cycles, and beats reached ``l2_wr``
       6 to 7 cycles after acceptance.
   * - 3. A two-entry direct queue that F1 takes between beats, ahead of the buffered path.
     - 1,000 in, 1,000 out
     - Kept, with attempt 1 behind it for a full queue.

With attempt 3, a stream of nine direct writes in ten kept the direct queue full, and the complete jobs, which then
went only while the queue was empty, blocked the drain (975 to 989 in at watermark 127). Complete jobs now go ahead of
the direct queue. A first guard against a job passing an older queued write, in which W1 allocated no line for a line
with a queued direct write, cost a crossbar cycle when a full-mask write to a sector was followed by a partial write to
another sector of the line (review row R35). A second one held the drain of such a line, which put a compare of the
front line's tag into the drain decision. Now the head of the job queue waits at F1 while its line has a queued
direct write, and the fill request waits through its rule 3 compare. A variant that also drained
lines holding only complete sectors from their third cycle changed nothing in the sweep and was dropped, and so was
one that let a waiting job or direct write take one F1 admission in eight, which failed ``ports``:

.. code-block:: text

   error: cycle 3450: both ports streaming: 48 beats took 55 cycles with the bank free

The output is idle in a cycle in which no beat, job or queued direct write is ready for F1, and at a full input rate
the cycle is not made up. With one ready per cycle, a beat offered on the port that did not get the ready waits a cycle,
and when no direct write has arrived for several cycles nothing fills the gap. None of the three attempts removes this,
because none adds to the work that is ready in such a cycle.

Results
-------

``signoff run --only lock,design,bench,mutants,coverage`` on ``87400be``: every bench run passes, coverage passes, and
mutants pass with no survivor. On ``68db6bf`` the direct queue's rule 3 compare survived, because W1 then kept any
line with a queued direct write out of the directory. The hot-line checks give:

.. code-block:: text

   note: hot line written every 1 cycles, timeout 0: the line behind it was requested 9 cycles after its write
   note: hot line written every 1 cycles, timeout 100: the line behind it was requested 108 cycles after its write
   note: hot line written every 2 cycles, timeout 0: the line behind it was requested 9 cycles after its write
   note: hot line written every 2 cycles, timeout 100: the line behind it was requested 108 cycles after its write

.. list-table:: Workload windows, sectors in and out per 1,000 cycles
   :header-rows: 1
   :widths: 40 20 20

   * - Window
     - ``b3de2c5``
     - ``87400be``
   * - Partial writes at the reset configuration
     - 817, 818
     - 1,000, 1,000
   * - 10% direct writes
     - 669, 673
     - 1,000, 1,000
   * - 50% direct writes
     - 758, 760
     - 1,000, 1,000
   * - Direct writes alone, partial writes over lines of one and four sectors
     - 1,000, 1,000
     - 1,000, 1,000
   * - Fill to ``l2_wr``, most cycles
     - 4
     - 4

The sweep on ``87400be``, and with the same figures on ``ebe1373``, worst window of four seeds (1,000 cycles after
500):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stream
     - Sectors in and out per 1,000 cycles
   * - Partial writes
     - 1,000 and 1,000 at every watermark with beats offered 3 to 10 cycles after their request, 961 to 978 in and 961
       to 962 out with 12
   * - 10% direct writes
     - 1,000 and 1,000 with offers of 3 to 10 cycles, 999 out with 12
   * - 50% direct writes
     - 999 to 1,000 in and 998 to 1,000 out
   * - 90% direct writes, watermark 0 and 16
     - 1,000 in, 996 to 1,000 out
   * - 90% direct writes, watermark 48
     - 1,000 in, 981 to 992 out
   * - 90% direct writes, watermark 127
     - 973 to 984 in, 963 to 971 out

Both figures of a row are the worst of its delays, 3 to 12 cycles, unless the row names them.

Over twelve windows, half direct writes at watermark 0 lost up to two sectors in the first two windows and up to one in
the next ten, with each seed. With one ready per cycle the ports took beats up to 8 cycles after they were offered, so
beats offered 7 cycles after their request were taken up to 15 cycles after it.

Both protocol models were brought to these rules and pass ``formal/run.sh`` (message model 3,661,143 states in 130 s,
pipeline model 6,647,690 states in 173 s). With the requeue taken out the pipeline model deadlocks in 12 edges, and
with the wait of a complete sector behind a queued direct write taken out the message model writes a sector out of
order in 8 steps. The pipeline model is too small to hold a direct write in the queue while its line drains, so only
the message model, which has no timing, checks that wait.

Not done
--------

The direct writes that find the queue full still enter the age queue and wait behind partial lines for the watermark,
which causes the losses at watermarks of 48 and more with nine direct writes in ten. Keeping them out of the age
queue was not tried. The review of the change (rows R33 to R39 of the design review) left two serious rows without a
design fix, the stall before the full-directory rule starts and the wait of a queued direct write behind a steady
stream of beats, both listed in the specification's Limits. Run 41 is the layout of ``68db6bf``, and run 42 that of
``87400be``.
