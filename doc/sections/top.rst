Top level
=========

The top level ``luxor_snp`` holds the four partitions, the Gram-Schmidt unit and the logic
that connects them to the pins: the snapshot distributor on the west side, the output
merge on the east side, and the ring node, TAP and memory BIST controller in the spine
centre. Every unit except the ring node and the TAP runs on ``clk`` with the synchronized
core reset.

.. list-table:: Instances
   :header-rows: 1
   :widths: 24 22 10 44

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_partition0`` to ``u_partition3``
     - ``snp_partition``
     - ``clk``
     - partition p owns channels with ``channel % 4 == p``
   * - ``u_gram_schmidt``
     - ``snp_gram_schmidt``
     - ``clk``
     - re-orthonormalization and basis swaps
   * - ``u_distributor``
     - ``snp_distributor``
     - ``clk``
     - pin registers, tag check, beat buffer, launch register
   * - ``u_merge``
     - ``snp_merge``
     - ``clk``
     - order FIFO, beat buffer, output register
   * - ``u_core_config``
     - ``snp_core_config``
     - ``clk``
     - staged and active configuration, status words for the ring and the TAP
   * - ``u_ring_node``
     - ``snp_ring_node``
     - ``ring_clk``
     - frame decoder, ring registers
   * - ``u_tap``
     - ``snp_tap``
     - ``tck``
     - IEEE 1149.1 controller and data registers
   * - ``u_bist``
     - ``snp_bist``
     - ``clk``
     - March controller, entry and exit sequence
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``, ``u_tap_reset_sync``
     - ``snp_reset_sync``
     - own clock
     - release of ``rst_n``, ``ring_rst_n`` and ``trst_n``

``scan_out`` is tied low in the RTL, and the flow stitches the chains. The channel enables
reach partition p in slot order, so bit s of its ``cfg_enable`` is the enable of channel
4s + p.


Snapshot distributor
--------------------

``in_valid``, ``in_data`` and ``in_channel`` are registered at the pins with no logic in
front of the flops, and a fourth pin flop records whether ``in_ready`` was high in that
cycle. A beat is accepted when both pin flops are set. The tag check counts the beats of
the open snapshot and compares each tag with the tag of its first beat. The eighth beat
pushes the partition number (``channel[1:0]``) into the merge's order FIFO. A beat with a
different tag ends the open snapshot short. It is marked with the number of the partition
that held the short snapshot, counted in ``SHORT_COUNT`` and starts the next snapshot.

Checked beats go into a three-entry buffer and from there into the launch register, which
drives ``snap_in_data`` and ``snap_in_channel`` to all four partitions and raises the
``snap_in_valid`` bit of partition ``channel % 4`` only. When the launch register loads a
beat that ended a snapshot short, ``snap_in_abort`` of the partition that had the short
snapshot is high for that one cycle. That partition has already taken every beat of the
short snapshot, because the launch register loads only after its previous beat was taken.

``in_ready`` is a register. A beat accepted at the next edge reaches the buffer one edge
after that, so ``in_ready`` is set only while the buffer can take the entries it holds,
the beat on its way and one more. It also needs ``order_room`` from the merge, which is high
while the order FIFO holds 12 entries or fewer. With the partitions ready, a snapshot enters
at one beat per cycle.

The distributor has a ``hold`` input, raised by the BIST controller and by the core
configuration logic. Under hold the distributor still accepts the beats of a snapshot
that is open at the pins, then keeps ``in_ready`` low. Because ``in_ready`` is registered,
it is lowered together with the possible eighth beat, and raised again for one cycle if
that beat did not come. Once nothing is left in the pin registers, the buffer and the
launch register, and no snapshot is open, the distributor reports ``quiet``.

The BIST controller raises ``abandon`` after a standstill in its drain (Memory BIST,
Standstill) and keeps it up until the drain is over. ``in_ready`` then goes low. A beat
that was accepted at the pins just before arrives one cycle later and joins the open
snapshot, which it may complete. Under ``abandon`` the beats of the open snapshot are not
passed on, unless a beat on its way completes it, while beats of an earlier snapshot ahead
of them go on. From the next cycle no beat can arrive, and in the first such cycle in
which none is passed on, the open snapshot is ended short. The buffer
entries and the launch register are cleared. Since beats leave in order, the open
snapshot has reached its partition only if it has more beats than the distributor still
holds, and that partition then gets ``snap_in_abort``. A cleared entry that ended an
earlier snapshot short passes its abort on too.

The cut snapshot stays open as discarded, with its tag and beat count. Its remaining
beats, which the channelizer sends after the run, are accepted and dropped, and it ends
at its eighth beat or at a beat with another tag, which starts a new snapshot as usual.
Hold does not wait for the rest of a discarded snapshot. The distributor reports
``moving`` in every cycle in which it passes a beat to a partition or accepts one at the
pins, except one that arrives under ``abandon``. Such a beat is either cut with the open
snapshot or completes it, and its hand-over then moves.

.. list-table:: ``snp_distributor`` ports (besides ``clk`` and ``rst_n``)
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``, ``in_data``, ``in_channel``
     - in
     - 1, 64, 6
     - snapshot input pins
   * - ``in_ready``
     - out
     - 1
     - from a register
   * - ``hold``
     - in
     - 1
     - finish the open snapshot, then stop accepting beats
   * - ``abandon``
     - in
     - 1
     - ``in_ready`` low, end the open snapshot short and drop its remaining beats
   * - ``quiet``
     - out
     - 1
     - hold is in effect and no beat is left between the pins and the partitions
   * - ``drained``
     - out
     - 1
     - no beat is left between the pins and the partitions (``quiet`` without the hold term;
       the core configuration logic, which raises hold itself while a word is pending,
       applies on it)
   * - ``moving``
     - out
     - 1
     - a beat accepted at the pins or passed to a partition
   * - ``snap_in_valid``, ``snap_in_ready``, ``snap_in_abort``
     - out, in, out
     - 4 each
     - one bit per partition
   * - ``snap_in_data``, ``snap_in_channel``
     - out
     - 64, 6
     - shared by the four partitions
   * - ``order_push``, ``order_partition``
     - out
     - 1, 2
     - eighth beat of a snapshot accepted
   * - ``order_room``
     - in
     - 1
     - the order FIFO holds at most 12 entries
   * - ``short_count``
     - out
     - 16
     - saturating count of snapshots ended short by a tag change or by ``abandon``


Output merge
------------

The order FIFO holds up to 13 partition numbers in a shift register with its head in the
first stage. The merge raises ``snap_out_ready`` only for the partition at the head of the
FIFO and takes eight residual beats from it, then pops the entry, so residuals leave in the
order in which their snapshots completed at the input. ``snap_out_ready`` comes from a register. Its next value is computed as if no beat
left the merge buffer at that edge, so ``out_ready`` stays out of its logic. The buffer
therefore has three entries, which still pass one beat per cycle.

The output register drives ``out_valid``, ``out_data`` and ``out_channel`` and sits at the
east pins. It loads when ``out_ready`` is high or ``out_valid`` is low. That load enable,
one gate from the pin, also advances the buffer's read pointer, and ``out_ready`` drives
nothing else. No flop samples ``out_ready``, so a beat is never shown twice or lost.

The merge counts as empty for BIST entry when the order FIFO is empty, that is when every
residual has been taken from the partitions. Beats still in the merge buffer or the output
register leave normally during the run. After a standstill the run starts with entries in
the order FIFO as well, and they are served after it like any others.

The depth of the order FIFO follows from the number of snapshots in flight. An entry is
pushed when the eighth beat of a snapshot is accepted at the pins, and popped when the merge
takes the last residual beat from the partition. The distributor holds at most four beats, so
by the push the partition has taken the snapshot into one of its buffers. Every entry
therefore stands for a snapshot in a partition's buffer, with one exception. A partition hands
its buffer back once the last residual beat is in its output register, and while the merge is
stalled that beat waits there and the free buffer takes the next snapshot. Only the partition
at the head of the FIFO has beats taken, so there is one such snapshot at most. With the
largest ``SNAPSHOT_DEPTH`` that the specification allows (3), the FIFO must hold
4 x 3 + 1 = 13 entries. With the default of 1 it holds 5 at most.

``order_room`` reaches the pins through the ``in_ready`` register and the pin register, so a
push can still arrive two edges after it falls. Pushes are at least eight beats apart, so at
most one push follows, and a FIFO that signals room up to 12 entries never holds more than 13.
The shift register has 16 stages, and the last three never hold an entry. With three buffers
the partitions' admission alone would also stop the FIFO at 13, and ``order_room`` stops the
input earlier, with at most two beats of the next snapshot accepted. With one buffer
``order_room`` never falls, and ``in_ready`` is held low by the partitions and the
distributor's buffer, which takes four beats of the next snapshot.

The bench fills the FIFO in ``+test=backpressure``. With the output drained, it lets four beats
of the first residual leave and then holds ``out_ready`` low. The merge then holds three beats
(the output register and two buffer entries), so the eighth waits in the partition and one
more snapshot comes in. Once ``in_ready`` has been low for 400 cycles, the bench checks that
exactly 4 x ``SNAPSHOT_DEPTH`` + 1 snapshots have completed at the input while no residual
has left whole, and it holds the snapshots in flight to that number for the rest of the run.
Every residual is then checked in order against the model. ``make order-fifo`` runs the same
test with the partitions built with three buffers, where the FIFO reaches 13 entries, and
then a standstill cut of a stalled input at that depth, in which the block takes three
snapshots and four beats of the fourth before the cut.

.. list-table:: ``snp_merge`` ports (besides ``clk`` and ``rst_n``)
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``order_push``, ``order_partition``
     - in
     - 1, 2
     - from the distributor
   * - ``order_room``, ``empty``
     - out
     - 1, 1
     - at most 12 entries, no entry
   * - ``snap_out_valid``, ``snap_out_ready``
     - in, out
     - 4, 4
     - ready from a register, one-hot
   * - ``snap_out_data``, ``snap_out_channel``
     - in
     - 256, 24
     - field p from partition p
   * - ``out_valid``, ``out_data``, ``out_channel``
     - out
     - 1, 64, 6
     - output register
   * - ``out_ready``
     - in
     - 1
     - load enable of the output register only


Configuration in the core
-------------------------

``snp_core_config`` receives the configuration word from the ring node (see the ring
node section) into a staged set as soon as it arrives. The partitions see an active set
(``cfg_beta``, ``cfg_interval``, ``cfg_enable``), which is loaded from the staged set only
in a cycle in which the distributor is quiet. Until then the word holds the distributor.
No beat is accepted in the cycle of the copy, so every snapshot runs with the
configuration in force when its first beat was accepted at ``in_*``, and that is the same
configuration that the partition sees when the first beat arrives there. Each copy
increments ``APPLIED_COUNT``. Words that arrive while a snapshot is open are applied
together and counted once.

The distributor is also held while the core has had no configuration word since its
reset, while the ring node has not completed a transfer since its own reset, and while
any partition initializes its SRAMs.

Size
----

Synthesized with Yosys and mapped to the slow-corner library, with the partitions and the
Gram-Schmidt unit as black boxes, the logic described here takes 4,780 cells, 1,504 of them
flip-flops. Most of the flip-flops hold data: the pin, buffer and launch registers of the
two streams (about 680), and the configuration and status words in the ring node, the
crossings and the core (about 510). This count is before placement and buffering.
