Memory BIST
===========

One controller on ``clk`` (``snp_bist``) tests all 14 macros at once. It runs March C-
extended with back-to-back reads, which also finds read-destructive faults that a single
read misses. Its operations are broadcast from registers, and each SRAM wrapper compares
its own read data, so the controller only collects one fail bit per partition and one
from the Gram-Schmidt unit.

Algorithm
---------

.. list-table:: March elements
   :header-rows: 1
   :widths: 12 20 18 50

   * - Element
     - Operations
     - Order
     - Note
   * - M0
     - w0
     - up
     - either order is allowed, we use up
   * - M1
     - r0, r0, w1
     - up
     -
   * - M2
     - r1, r1, w0
     - up
     -
   * - M3
     - r0, r0, w1
     - down
     -
   * - M4
     - r1, r1, w0
     - down
     -
   * - M5
     - r0, r0
     - up
     - either order is allowed, we use up

That is 15 operations per address, one per cycle, and 3,840 cycles for 256 addresses. The
data background is one bit (``bist_pattern``) that each wrapper replicates to every data
bit, and the write mask is all ones. The 256-word partition macros see every address.
The two 64-word working memories of the Gram-Schmidt unit take ``bist_address[5:0]`` and a
memory enable that is high only for addresses 0 to 63, so each element runs over their own
range in the same order and they idle for the rest of it.

Compare
-------

Every SRAM wrapper registers the macro output in a flop at the macro pins. Two cycles after
the macro has sampled a BIST read, the wrapper compares that register with the pattern bit,
delayed by the same two cycles, and sets its sticky fail flag one edge later. The flags are
cleared by ``bist_clear`` at the start of each run and by reset. Back-to-back reads compare
one result per cycle.

Run sequence
------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Step
     - Cycles
     - Action
   * - Drain
     - variable
     - hold the distributor (it completes an open snapshot first), then wait until it is
       quiet, every partition is idle and not initializing, the Gram-Schmidt unit is idle
       and the merge has taken every residual, or until the standstill described below
   * - Enter
     - 2
     - ``bist_enable`` rises with the memory enables low, and the fail flags are cleared
   * - March
     - 3,840
     - one operation per cycle
   * - Leave
     - 16
     - memory enables low, fail flags sampled after 10 cycles, ``bist_enable`` falls after
       11 cycles
   * - Initialize
     - about 260
     - ``init_request`` pulse to the partitions and the Gram-Schmidt unit, then wait until no
       partition initializes and the unit is idle

The memory enables are low in the cycle before ``bist_enable`` rises and for several cycles
around its fall, as the SRAM datasheet requires. No partition computes or swaps then, so
their own enables are low too. The drain is needed because a basis that is away lives only
in a working memory, and the March run would overwrite it. The initialization afterwards sets
the bases, the inverse-correlation matrices, the re-orthonormalization counters and the away
flags as after reset, and ``in_ready`` stays low until it ends.

``BIST_CYCLES`` counts from the cycle after the request is seen in the core to the end of
the initialization, and saturates at 0xFFFF. A ring request is seen one cycle after the core
takes its configuration word, and the word holds the input from the cycle in which it is taken,
so a ring run without traffic is one cycle shorter than a TAP run. The drain is the only part
whose length depends on the traffic. Normally it ends when the last snapshot accepted before the
request has left the partitions.

Standstill
----------

Two neighbours can keep that from happening. A channelizer that stops inside a snapshot
never sends the eighth beat that the distributor waits for, and a beamformer that holds
``out_ready`` low keeps residuals in the partitions and the merge. The controller
therefore also counts, during the drain, the cycles in which nothing moves: no beat is
accepted at the input pins, none is passed to a partition or taken from one, no partition
initializes and the Gram-Schmidt unit is idle. Any movement restarts the count. At 509
cycles the controller raises ``abandon``, which stays up until the drain is over, and
``in_ready`` falls at the next edge. A beat that was accepted at the pins just before
still arrives and joins the open snapshot. If it is the eighth beat, the snapshot is
complete and goes to its partition, and the hand-over restarts the count, so the March
run waits for its compute. Otherwise the distributor ends the open snapshot short two
cycles after ``abandon`` rose. Beats of it that are still in the distributor are dropped
there, and if some had already reached their partition, that partition gets
``snap_in_abort``, as for a tag change. The snapshot is counted in ``SHORT_COUNT``. At 512
cycles the drain is over once the distributor is quiet, without waiting for idle
partitions or an empty merge.

The channelizer cannot see the cut, so after the run it sends the rest of the cut snapshot
and then the snapshots after it. The distributor keeps the cut snapshot's tag and beat
count, takes its remaining beats and drops them, and the snapshot ends at its eighth beat
or at a beat with another tag, which starts a new snapshot. Every snapshot after the cut
one is therefore framed as sent.

The bound of 512 cycles follows from the cycle budget. Every snapshot that has reached a
partition finishes its compute within 272 cycles of its first beat, swap cycles excluded,
and a swap keeps the Gram-Schmidt unit busy and so restarts the count. After 512 still
cycles no partition computes or waits for a swap, and the March run cannot disturb any
memory access or lose a basis. With ``out_ready`` high and the channelizer sending,
nothing stands still for that long, because the input takes a beat every cycle while it
has room, a partition admits the next snapshot within its 248-cycle period, and residuals
leave as soon as they are computed. At the required rate a snapshot arrives every 71.7
cycles on average, so 512 cycles are about seven snapshot periods, and a channelizer that
sends nothing for that long inside a snapshot has stopped. A snapshot whose beats come at
least once every 509 cycles is never cut.

Residuals that could not leave stay in the partition snapshot buffers, the partition
output registers and the merge through the run. None of them is in an SRAM, and the
initialization after the run does not touch them, so they leave in order once
``out_ready`` rises, with the values computed before the run. The order FIFO keeps their
entries. When no compute or swap is under way at the request, a run that ends in a
standstill takes the 4,119 cycles of a run without traffic plus the 512 still cycles
(4,630 in the bench). Compute and swaps still under way at the request come on top.

.. list-table:: Measured run lengths (RTL simulation, ``out_ready`` high unless stated)
   :header-rows: 1
   :widths: 60 40

   * - Case
     - ``BIST_CYCLES``
   * - No traffic, started from the TAP
     - 4,119
   * - No traffic, started from the ring
     - 4,118
   * - Request after three beats of a snapshot, disabled channels
     - 4,191
   * - Request during sustained traffic on enabled channels
     - 4,569
   * - Input stopped after three beats, Gram-Schmidt unit idle
     - 4,630
   * - ``out_ready`` held low, a residual in every partition and three beats waiting in
       the distributor, Gram-Schmidt unit idle
     - 4,630

Every case stays well within the 20,000 cycles that the specification allows.

Requests
--------

A request comes from the ring (in a configuration word) or from the TAP (through its
handshake). A request is taken only while the controller is idle. Requests from both in
the same cycle start one run, and a request during a run is ignored. Busy, done, fail and
the cycle count are reported to both the ring node and the TAP. Done and fail are cleared
when a run starts.

.. list-table:: ``snp_bist`` ports (besides ``clk`` and ``rst_n``)
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_start``
     - in
     - 1
     - pulse, request from the ring
   * - ``tap_start_request``, ``tap_start_acknowledge``
     - in, out
     - 1, 1
     - handshake with the TAP
   * - ``input_quiet``, ``partitions_idle``, ``gram_schmidt_idle``, ``merge_empty``,
       ``init_busy``
     - in
     - 1 each
     - drain and initialization conditions
   * - ``traffic``
     - in
     - 1
     - a beat is accepted at the input pins, passed to a partition or taken from one
   * - ``memory_fail``
     - in
     - 1
     - OR of every macro's sticky fail flag
   * - ``hold``
     - out
     - 1
     - holds the distributor from the request to the end of the run
   * - ``abandon``
     - out
     - 1
     - from 509 still cycles to the end of the drain: ``in_ready`` low, open snapshot
       ended short
   * - ``init_request``
     - out
     - 1
     - one-cycle pulse after the run
   * - ``bist_enable``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_address``,
       ``bist_pattern``, ``bist_clear``
     - out
     - 1, 1, 1, 1, 8, 1, 1
     - broadcast to every macro wrapper, from registers
   * - ``bist_men_low``
     - out
     - 1
     - memory enable for the 64-word working memories
   * - ``busy``, ``done``, ``fail``, ``cycles``
     - out
     - 1, 1, 1, 16
     - result of the last run
