=========================
Luxor-SNP specification
=========================

Luxor-SNP is the interference nulling processor of the station beamformer ASIC. It
takes snapshots of a 16-element station in 64 frequency channels from the
channelizer, tracks a rank-4 interference subspace for every channel with the
projection approximation subspace tracking recursion (PAST), and passes each snapshot
on to the beamformer with that subspace projected out. The basis is updated on every
snapshot without forming a covariance matrix.

The block is hardened in IHP SG13G2 for a 140 MHz core clock (7.142 ns) at slow 1.08 V,
125 C with 5% OCV, with hold also checked at the fast corner. It is built as four copies
of one partition (``snp_partition``, instances ``u_partition0`` to ``u_partition3``)
plus shared top logic (``luxor_snp``) with 14 SRAMs. Ports and
registers are specified in the interface document, which is the reference for
verification. This document explains how the block works and derives its main sizes.

Data flow
=========

Snapshots arrive on the west edge as eight 64-bit beats, two complex samples a beat,
with the channel tag on every beat. The snapshot distributor checks the tag, routes the
snapshot to partition ``channel % 4`` and pushes that partition number into the order
FIFO of the output merge when the eighth beat is accepted. Each partition owns 16
channels (slot = ``channel[5:2]``) and holds their bases and inverse-correlation
matrices in its own SRAMs. It computes the residual in place of the snapshot in its
snapshot buffer and updates the channel's state. The output merge takes the residuals
back in input order and sends them out on the east edge.

Every 1,024 snapshots of a channel (the interval is a ring register) the channel's basis
is handed to the shared Gram-Schmidt unit, orthonormalized and swapped back. The ring
node carries the configuration in on its own clock, and memory BIST is started from the
ring or from the TAP.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Contents
   * - Snapshot distributor
     - top, west
     - Beat counter, tag check, routing by ``channel % 4`` (disabled channels too),
       order FIFO push at the eighth beat
   * - Output merge
     - top, east
     - Order FIFO of 13 entries, residuals taken in input order, output register beside
       the east pins
   * - Gram-Schmidt unit
     - top, centre
     - Request arbiter, fetch and store of one channel's basis, modified Gram-Schmidt
       with its own complex MAC and inverse square root, two
       ``RM_IHPSG13_1P_64x64_c2_bm_bist`` working memories
   * - Ring node
     - top, south
     - Frame decoder and configuration registers on ``ring_clk``, status read-back,
       crossings into ``clk``
   * - TAP
     - top, south
     - IEEE 1149.1 controller on ``tck`` with a 4-bit instruction register
   * - Memory BIST
     - top
     - One controller broadcasting to all 14 macros, comparators beside each macro
   * - Snapshot buffer
     - partition
     - ``SNAPSHOT_DEPTH`` buffers (1 by default, 1 to 3 allowed) of 16 complex samples
       in flip-flops, each holding a snapshot and then its residual
   * - Sequencer
     - partition
     - Per-snapshot schedule, SRAM addressing, re-orthonormalization counters, swap port
   * - Complex MAC
     - partition
     - One pipelined complex multiply-accumulate, 18-bit operands, 48-bit saturating
       accumulators
   * - Reciprocal unit
     - partition
     - Normalize, table seed and one Newton-Raphson step, giving 1/d and 1/beta
   * - Basis memories
     - partition
     - Two ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 16 channels of 16x4 complex elements
   * - Inverse-correlation memory
     - partition
     - One ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 16 channels of the 4x4 Hermitian P

The planned size is the one measured after synthesis with ``SNAPSHOT_DEPTH`` at 1: 44,468
cells for each partition (sign-off run 41) and 27,935 for the top's own logic (run 42), so
the four partitions and the top hold 205,807 cells after synthesis, 164,350 with buffers and
ties left out. Most of them are in the complex multipliers of the partitions and the
Gram-Schmidt unit. The first estimates of 19,000 and 13,000 cells (about 89,000 in all) were
low, and the outlines in the floorplan section are derived from the measured size. No
function was cut and nothing was added to reach a size. Sign-off's size check holds
synthesis to 1.5 times its ``cells`` setting, which is 38,000 for the partition and 26,000
for the top, and passes at both levels (34,576 and 26,046 cells in its count, without
buffers and ties).

SRAMs, clock gates and synchronizers sit behind wrappers in ``rtl/common``. The SRAM read
access is 5.15 to 5.45 ns at the slow corner, so the wrapper registers ``A_DOUT`` in a
flip-flop at the macro pins with no logic and no second load. A read issued at one edge
is on ``read_data`` two edges later. ``A_DLY`` is tied to 1 and ``A_BM`` to all ones.


The recursion
=============

For a snapshot x of channel c, with basis W (16x4), inverse correlation P (4x4) and
forgetting factor beta, the partition computes::

   y = W^H x          h = P y          d = beta + y^H h       g = h / d
   e = x - W y        W = W + e g^H    P = (P - g h^H) / beta

P is Hermitian, so only its upper triangle (10 elements) is computed and stored. The
residual e leaves as the output snapshot. A disabled channel's snapshot still goes to its
partition, so that the in-order merge is never held behind it, and comes out unchanged
(e = x) with no update of W, P or the re-orthonormalization counter.

The partition takes beta with the first beat of every snapshot and, when it differs from
the last value inverted, computes 1/beta at the start of that snapshot, so a ring write
never splits an update.

.. include:: sections/numerics.rst


Cycle budget
============

The CMAC is the one shared resource in a partition, so the schedule is counted in its
issue slots plus the stalls of the serial chain y, h, d, 1/d, g. The residual e needs
only y, so its slots fill the shadow of d, the reciprocal and g. The requirements allow
at most 272 core cycles from the first beat into the partition to the last basis and
matrix write-back, with re-orthonormalization swaps excluded. Cycles in which the
sequencer waits for a beat of the snapshot that has not arrived yet are excluded as well,
because the channelizer may leave gaps between beats. The partition section below gives
the cycle-exact schedule, the admission rule that keeps a queued snapshot inside the
budget, and the assertion that checks it in every bench run.

.. include:: sections/partition.rst


Throughput
==========

64 channels at 30.5 kHz need 1.952 M snapshots/s, one every 140 / 1.952 = 71.7 core
cycles. A partition that finishes a snapshot every 272 cycles gives the block one every
68 cycles (2.06 M/s), and the partition's 248-cycle period gives one every 62 cycles.
The plan expected one snapshot buffer to cost about 280 cycles, because the next snapshot
could not load until the residual had left. The partition hands its buffer back at step
228, while the matrix update is still running, so ``SNAPSHOT_DEPTH`` = 1 keeps the
248-cycle period as long as the residual leaves in time, and 1 is the default. The rate
holds when consecutive snapshots go to different partitions, as they do in the
channelizer's order of channels 0 to 63.

The bench prints the measured rate as ``FIGURE snapshot_interval_cycles``, the mean time
between output snapshots at full input rate with ``out_ready`` high. On the RTL the
sustained workload at interval 16 gives 63.46 cycles and the run with every other channel
disabled 61.16, against the 71.7 needed.

With one buffer a partition takes no new snapshot while its residual waits for the
beamformer. When ``out_ready`` goes low, the input therefore stops as soon as every
partition holds a residual, and the block can make up the lost time only at its own rate of
about 63 cycles a snapshot. The last residual of a snapshot is written at step 169, so a
snapshot that enters when ``out_ready`` rises is not ready to leave within a short high
stretch. While the stretches are short against that latency, each low and high pair lets
through only the four residuals that were waiting, so the pair must last at most
4 x 71.7 = 287 cycles. The table gives the rate measured with the bench at full input rate
and ``out_ready`` low and high in turn. The first row is one of its runs. The others were
measured once in runs of the same form (five rounds of channels 0 to 63 at interval 16),
which are not kept.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Low (cycles)
     - High (cycles)
     - Cycles a snapshot
   * - 140
     - 140
     - 70.00
   * - 150
     - 150
     - 75.00
   * - 200
     - 200
     - 85.54
   * - 300
     - 300
     - 75.00
   * - 500
     - 2,500
     - 73.67
   * - 300
     - 2,100
     - 66.93
   * - 500
     - 3,500
     - 70.88
   * - 1,000
     - 7,000
     - 70.48

Equal stretches keep the rate up to 140 cycles each, and the back-pressure run checks that
case against 71.7. Low stretches of 300 to 1,000 cycles keep it when each is followed by
about seven times its length with ``out_ready`` high. A beamformer that stalls for longer
or more often than this holds the block below the required rate.


Re-orthonormalization
=====================

Rounding makes the tracked basis drift away from orthonormal, so every basis is
re-orthonormalized at a fixed interval of its own snapshots (``INTERVAL``, 1,024 after
reset). Each partition counts the enabled snapshots of every channel. On the first
snapshot of a channel after reset, after BIST or after an interval change (the interface
document defines a change under ``INTERVAL``), its counter loads the stagger
(channel x interval) / 64, with integer division and the full 6-bit channel number. Each
enabled snapshot advances the counter when it starts. When the count reaches the interval
it clears, the channel is marked away and the partition raises ``gs_request``, and the
fetch is taken after the snapshot's last write-back. Re-orthonormalization therefore
follows exactly every interval-th enabled snapshot of the channel, and the model can
follow it.

The Gram-Schmidt unit fetches the basis between two snapshots of that partition and stores
it back between two later ones. A snapshot of an away channel waits in the snapshot
buffer until the store is done. Fetch and store each take 32 cycles of the partition and
are not counted in its 272-cycle budget.

With the channels arriving in the order 0 to 63, channel c falls due at block snapshot
64 (interval - stagger) + c. For intervals of 64 and more every channel has its own
stagger, and the channels come due in descending order, interval - 1 block snapshots
apart. For shorter intervals 64 / interval neighbouring channels share a stagger and come
due on consecutive snapshots, and the unit serves them as a queue. In both cases one
channel falls due every interval block snapshots on average, and a new interval reloads
each counter with its stagger at that channel's next snapshot, so a shorter interval
never makes all channels due at once.

The unit holds one channel at a time, and each channel costs it the swap itself and up to
two waits for a snapshot boundary. As the Gram-Schmidt unit section below derives from the
spacing of the channels that fall due together, 16 is the shortest interval at which the
unit keeps up with the required rate even when every wait is the longest. The ring node
therefore clamps every write to ``INTERVAL`` to 16 to 1,024. Below 16 the swaps would still
be correct, but snapshots of away channels would wait, and the in-order merge would pass
such a wait on to the whole block. At interval 16 the swaps cost a partition 1,024 cycles
for every 256 snapshots, 4 cycles a snapshot, which leaves the partitions at about
(248 + 4) / 4 = 63 cycles per block snapshot.

Since compute never stalls inside a snapshot, every partition reaches a snapshot
boundary, and the chain of partition, Gram-Schmidt unit and in-order merge cannot
deadlock. The arbiter serves first a partition whose oldest waiting snapshot belongs to an
away channel, which keeps that wait short.

.. include:: sections/gram_schmidt.rst


.. include:: sections/top.rst


.. include:: sections/ring.rst


.. include:: sections/tap.rst


Clocks and crossings
====================

``clk`` (140 MHz) drives both levels. ``ring_clk`` (20 MHz) and ``tck`` (10 MHz) stay in the
top, and the three clocks are asynchronous to each other. Configuration crosses from
``ring_clk`` into ``clk`` as a held word, status goes back to the ring node and to the TAP
the same way, and the TAP's BIST start uses a four-phase handshake, as described in the
ring node and TAP sections. Scan shift runs at 25 MHz on ``clk`` and ``ring_clk``.


.. include:: sections/resets.rst


.. include:: sections/bist.rst

Fault coverage
--------------

In the usual March notation the test is::

   ⇕(w0)  ⇑(r0,r0,w1)  ⇑(r1,r1,w0)  ⇓(r0,r0,w1)  ⇓(r1,r1,w0)  ⇕(r0,r0)

It is March C- with every read doubled. The fault models follow Development of March Test
Generator Using C++, section 3.2 (Type of Faults in Memory), and the elements were chosen so
that each fault is both sensitized and read.

.. list-table::
   :header-rows: 1
   :widths: 24 10 38 28

   * - Fault
     - Section
     - Needs
     - Done by
   * - Stuck-at
     - 3.2.1
     - a read of each value
     - r0 in M1, r1 in M2
   * - Transition
     - 3.2.2
     - a write that changes the cell, then a read of the new value
     - w1 in M1 read in M2, w0 in M2 read in M3
   * - Inversion and idempotent coupling
     - 3.2.4, 3.2.5
     - a rising or falling transition in the aggressor, then a read of the victim, with
       the aggressor at a lower and at a higher address
     - the writes of M1 to M4, in both address orders
   * - Address decoder
     - 3.2.6
     - a read of x and a write of its complement in one element, in both address orders
     - M1 to M4
   * - Read destructive
     - 3.2.7
     - a read that flips the cell and returns the wrong value
     - the first read of each pair
   * - Deceptive read destructive
     - 3.2.9
     - a read that returns the right value but flips the cell, then a second read before
       any write
     - the second read of each pair

That reference treats the read faults as dynamic read disturb faults (sections 3.2.7 and
3.2.9). Plain March C- reads every cell once per element. Of the stuck-at, transition,
coupling and deceptive read destructive faults, it misses only the deceptive read
destructive fault, whose read returns the right value and leaves the cell flipped. The next
operation on the cell is the write that ends the element, or nothing in the last element, so
the flip is never seen. With the doubled read, a second read follows at once and returns the
flipped value. The pair also sensitizes the dynamic faults that two successive reads
trigger, where the second read returns the wrong value. Dynamic faults that need a write
followed at once by a read of the same cell are not covered, because no element writes and
then reads. The data background is solid, so coupling between two bits of one word is
covered only for the transitions that a solid background produces.

Each of these four faults is planted in every memory type by a patch of its SRAM wrapper in
``tests/faults/`` (written by ``make_memory_faults.py`` there), and each patch is a
``[[fault]]`` entry of the sign-off configurations, which the bench's ``mbist`` run must
fail. The partition's configuration has the basis and correlation memory faults. A patch
changes the wrapper module, so every instance carries the fault (``u_basis0`` and
``u_basis1``, ``u_matrix``, or ``u_memory0`` and ``u_memory1``). The fault acts on BIST
accesses alone, so the functional traffic of the same run stays correct and the run can only
fail through the BIST result.

.. list-table:: Planted faults and the first read that sees them
   :header-rows: 1
   :widths: 19 27 27 27

   * - Fault
     - Basis, word 90, bit 17
     - Correlation, word 195, bit 40
     - Working, word 46, bit 9
   * - Stuck-at
     - at 0, first r1 in M2
     - at 1, first r0 in M1
     - at 1, first r0 in M1
   * - Transition
     - up, first r1 in M2
     - down, first r0 in M3
     - down, first r0 in M3
   * - Coupling with a neighbouring word
     - idempotent, a rising write one word above sets the cell, first r0 in M3
     - inversion, a rising write one word below inverts the cell, first r0 in M1
     - idempotent, a falling write one word above clears the cell, first r1 in M4
   * - Deceptive read destructive
     - second r0 in M1
     - second r0 in M1
     - second r0 in M1

Each of the twelve makes the first of the eleven BIST runs in ``mbist`` report a failure,
and the bench passes without them (sign-off ``faults`` and ``bench`` checks at both levels,
RTL of 9cd46bb).

.. include:: sections/floorplan.rst


IR drop and electromigration
============================

Static IR drop is limited to 2% per rail at 1.25 times peak power, and peak is the
bench's sustained workload. Drop scales with current, so the limit is 2 / 1.25 = 1.6% at
the workload power, which is the power that sign-off analyses. The drops of the two
levels add, so the 1.6% is shared as 1.1% for the top and 0.5% for the partition.

Electromigration is checked by our own script on the sign-off current files. Every
supply wire and via at 1.25 times the workload current must stay under 70% of the
technology LEF's DC limit derated to 60%, which is 0.42 of ``DCCURRENTDENSITY``. The
clock trunks are checked against the same bound, with the current of a segment taken as
the charge it moves per cycle (downstream capacitance x VDD x f). Neither script has
been run yet.


Clock tree
==========

The clock enters at the south centre, runs north in the centre channel to the spine
centre, and branches to the four partition clock pins and the spine's own clusters.
Insertion delay from the ``clk`` pin to every flop and SRAM is at most 5.1 ns, with skew
at most 0.7 ns, both measured flat by our own script. Skew is taken at the slow corner with
the 5% late and early derates, as the late latency of one sink less the early latency of
another, less the late-early difference on the part of the clock path that the two share,
which timing credits back. The script also gives the skew at one derate. Trunks use a
double-width, double-spacing rule.

The trunks are placed by the clock-tree scripts before the tree builder runs, and the
builder buffers only what lies below their ends:

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk
     - Tree builder
   * - top
     - ``clk`` pin, a wire up the centre channel to ``clk_trunk_spine`` at the spine centre,
       which drives ``clk_trunk_west`` and ``clk_trunk_east`` (one above each pair of
       partition clock pins) and ``clk_trunk_root``; each branch drives a buffer beside each
       of its two partition clock pins (``clk_trunk_u_partition0`` to ``3``)
     - from ``clk_trunk_root``: the spine's registers away from the working memories; from
       ``clk_region_south``, ``clk_region_channel`` and ``clk_region_north`` (at the
       memories' east end, driven from ``clk_trunk_west``): the registers south of, between
       and north of the working memories, and those west of them; ``ring_clk`` and ``tck``
       from their pins
   * - partition
     - ``clk`` pin, ``clk_trunk_entry`` beside it and a wire north to ``clk_trunk_root`` at
       the mean height of the registers
     - from ``clk_trunk_root``: every register and clock gate, then each gated net from its
       gate

The nets between the pin and the ends of the trunk carry the double-width,
double-spacing rule (``clock_trunk``). The builder clusters at most eight sinks on a leaf,
the fanout limit of the cell library.

Each memory's clock is taken from the net that drives the leaf buffer of its first
read-data register, through a buffer of its own, so that the memory is clocked with its
registers. A tap four levels higher made the memories the earliest sinks of the chip, about
1 ns ahead of their partition's latest registers, which alone broke the skew bound.

The builder starts a gated net at its gate and a region tree at its root, so those
registers come out ahead of the main tree. A chain of buffers in front of each gate's clock
pin and each region root brings them to the main tree's mean latency. At the top the main
tree is first brought to the partitions' insertion delay: a partition's clock pin is a
sink with a latency of its own, which its slow view gives as the minimum and maximum clock
tree path, and the midrange of the top's registers is set to the pin's latency plus the
midrange of the view's. The clock-tree stage does this on the placement estimate. Both ECO
rounds do it again on the extracted routes, in two steps. First the main tree and each
region tree are brought up to the latest of them by buffers in front of their roots, since
the region trees' feed may be routed differently in each round. Then the median of the
top's registers is set to the mean over the partitions of the pin's latency plus the median
register latency that the partition's view stage writes (``views/snp_partition.slow.clock``),
with buffers in front of the main and region roots when the top is early, or in front of the
partitions' own trunk buffers when it is late. Each ECO round (at the top, the first alone) then judges every leaf buffer by the mean latency of the registers and
memories it finally clocks (through the gates and their chains): one later than the median
by more than 0.12 ns is driven from its parent's input net, and one earlier gets a buffer in
front.

At the top the clock-tree stage keeps other cells out of the row above and the row below
each trunk buffer and out of 4.8 um on either side of it in its own row, so that the router
reaches the buffer's pins at the trunk rule's width; the first ECO round gives that room to
filler cells. ``clk_trunk_root``, which the tree builder moves to its tree's sinks, has no
keep-out. The region trees' feed ends some 500 um from its buffer on the first buffer of each
region's chain, which the first ECO round makes an ``sg13g2_buf_16``: its input gate is 6.8
times that of the chain's ``sg13g2_buf_2``, so the feed needs no antenna diode, whose pin the
router would reach at single width. The router still draws a trunk net at the default width
within about two Metal2 tracks of a cell's outline where it reaches a pin, so a branch that
leaves a buffer's output from a low access point across the cell can run at single width for
more than the 3 um taper that the trunk check allows. After the top's antenna stage a taper
stage widens each such piece to the trunk rule, where no other shape lies within the rule's
spacing of it, and routes nothing again.

At the top a sizing stage follows the second ECO round: sizing alone against the extracted
routes, then each buffer or register that a weaker logic gate drives alone from 40 um or
more away, on a path with less than 0.1 ns of setup slack, moves beside that gate, and every
net is routed again. The moved cell drives the wire in the gate's place.

A useful-skew stage follows the partition's third ECO round. A register with less than
0.1 ns of setup slack, whose hold and removal checks and the paths that it starts keep at
least 0.08 ns after one buffer's delay, is clocked later by ``sg13g2_buf_2`` stages in front
of its clock pin (about 0.1 ns each), as long as it stays within 0.06 ns of the level's
latest register, and every net is then routed again. In partition run
66 this took the latest register latency from the clock pin from 1.993 to 2.037 ns, against a
median of 1.926 ns.


.. include:: sections/constraints.rst


Test
====

Scan chains are stitched by location, four in each partition and four in the top, 20 in
all. The ``ring_clk`` flops have a chain of their own, and the TAP flops are not
scanned. Scan shift runs at 25 MHz on ``clk`` and ``ring_clk``. Clock gates have a test
enable held by ``test_mode``.


Verification
============

A Python reference model gives bit-exact vectors (``tests/cases``, generated by
``model/make_vectors.py`` and committed with it) for one self-checking SystemVerilog
bench, which drives the top in twelve runs. The runs, the findings of the design review
that they cover and their present results are listed in the design review. Every run
checks each output beat once and in order against the model, and the partition's
272-cycle assertion is active in all of them.

``model/suppression.py`` shows how deep the fixed-point formats null a single interferer
compared with floating-point PAST. The figures are the null depth in the interferer's
direction in dB, averaged over snapshots 200 to 399 and over four directions, with noise
of 16 LSB and beta 0.99 unless stated. Recovery is the first snapshot with a null of at
least 20 dB, in the worst direction. A negative depth means that the basis has grown
and the residual carries more of the interferer than the input. The table is the present
state of the model, with both exponent lowerings of the partition numerics.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Case
     - Floating point
     - Fixed point
     - Fixed point, worst
     - Recovery, floating
     - Recovery, fixed
   * - 30 dB
     - 19.0
     - 18.9
     - 18.4
     - 322
     - 322
   * - 40 dB
     - 39.0
     - 37.1
     - 36.5
     - 126
     - 127
   * - 50 dB
     - 58.4
     - 46.8
     - 46.6
     - 26
     - 26
   * - 40 dB after 100,000 zero snapshots
     - 59.7
     - 55.6
     - 49.6
     - 34
     - 10
   * - 50 dB after 100,000 zero snapshots
     - 69.5
     - 55.5
     - 49.3
     - 44
     - 11
   * - 40 dB after 60 zero snapshots, beta 0.5
     - 41.8
     - 37.2
     - 36.4
     - 13
     - 7
