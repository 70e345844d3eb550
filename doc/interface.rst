=====================
Luxor-SNP interface
=====================

This document gives what is seen at the ports and registers of ``luxor_snp`` and of the
hardened partition ``snp_partition``, fully enough to write a testbench from. How the
block works, its number formats and its reset lengths are in the specification.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz (7.142 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid, registered at the pin
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat, driven from a register
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - two complex samples
   * - ``in_channel``
     - in
     - 6
     - ``clk``
     - channel tag, valid on every beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - residual beat valid, from the output register
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the beamformer takes the beat, drives only the output register's load enable
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - two complex residual samples
   * - ``out_channel``
     - out
     - 6
     - ``clk``
     - channel tag of the residual
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 MHz (50 ns)
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - forwarded frame byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - forwarded frame byte
   * - ``tck``
     - in
     - 1
     -
     - test clock, 10 MHz (100 ns)
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - holds clock-gate test enables and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     -
     - chain 4p + k is chain k of partition p, 16 to 18 are top ``clk`` chains,
       19 is the ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 20
     -
     - chain outputs, stitched by the flow (tied low in RTL)

.. list-table:: Port timing, outside the block, from the mean clock arrival at the port registers
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget
   * - ``in_*``
     - 3.2 ns input and output delay
   * - ``out_*``
     - 3.9 ns input and output delay, which leaves ``out_ready`` 7.142 - 3.9 - 0.21 =
       3.0 ns inside the block
   * - ``ring_in_*``, ``ring_out_*``
     - 40% of the ring period (20 ns)
   * - ``tms``, ``tdi``, ``tdo``
     - 40% of the ``tck`` period (40 ns), with ``tdo`` launched on the falling edge and
       taken on the next rising edge

Every data and valid input is registered at the pin with no logic in between.


Snapshot streams
================

Both streams use valid and ready. A beat is transferred at a rising edge of ``clk`` at
which valid and ready are both high. A snapshot is eight beats, and beat b carries
elements 2b (bits 31:0) and 2b + 1 (bits 63:32). A complex sample is
{Q[15:0], I[15:0]} with I in the low half, two's complement Q1.15.

On the input, ``in_valid`` may rise or fall in any cycle, and the block does not rely on
the data being held while ``in_ready`` is low. Gaps between beats are allowed. The tag
must stay the same for the eight beats of a snapshot. A beat whose tag differs from the
open snapshot's ends that snapshot short, and it becomes the first beat of a new one.
The short snapshot is dropped with no output and counted in ``SHORT_COUNT``. The input
has no start-of-snapshot marker, so after ``rst_n`` the channelizer must start at a
snapshot boundary.

On the output, ``out_valid`` stays high and ``out_data`` and ``out_channel`` stay
unchanged until the beat is taken. Residuals leave in the order in which their snapshots
completed at the input, eight beats each with the snapshot's tag on every beat. A
disabled channel's residual equals its input. A lone snapshot with ``out_ready`` high has its
last residual beat taken 196 ``clk`` cycles after its first beat was accepted.
The block sustains a snapshot every 71.7
cycles or faster when the channels arrive in the order 0 to 63, ``INTERVAL`` is 16 or more
and ``out_ready`` is high. ``out_ready`` may be held low for any time. Beats are then
held, the snapshot buffers of the partitions fill, and ``in_ready`` falls. Nothing is lost
or repeated.

``in_ready`` may fall in any cycle, also inside a snapshot. It is low while the
partition that the next beat goes to or the order FIFO (13 entries) has no room, after a
reset until the SRAMs are initialized and the configuration has arrived, while the ring
node has not sent its registers since its own reset, for a few cycles after each
configuration update while the core applies it, and from a BIST request to the end of
the run. The last three wait for the open snapshot to complete first, except that BIST
entry ends it short when nothing has moved for 512 cycles (see Requests that meet).


Register ring
=============

Frames are four bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Contents
   * - 0
     - bit 7 write (1) or read (0), bits 6:0 node address (this node is 0x15)
   * - 1
     - register address
   * - 2
     - data[15:8]
   * - 3
     - data[7:0]

A frame is forwarded whole once its last byte has arrived. The next node samples byte 0
on ``ring_out_valid`` and ``ring_out_data`` at the second ``ring_clk`` edge after this
node sampled byte 3, and the other bytes at the three edges that follow. A frame for
another node passes unchanged. A write to this node updates the register and is
forwarded unchanged. A read of this node is
forwarded with bytes 0 and 1 as they came and bytes 2 and 3 replaced with the register
value. A frame cut short (``ring_in_valid`` low before byte 3) is dropped and not
forwarded. Frames may follow each other with no gap.

.. list-table:: Registers of node 0x15
   :header-rows: 1
   :widths: 8 16 7 10 59

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``BETA``
     - rw
     - 0xFD71
     - forgetting factor, unsigned Q0.16 (0.99). Values below 0x8000 are used as
       0x8000 (0.5)
   * - 0x01
     - ``INTERVAL``
     - rw
     - 1024
     - re-orthonormalization interval in enabled snapshots, clamped to 16 to 1024 when
       written (8 reads back as 16, 0xFFFF as 1024). Every change of the value applied
       in the core restarts every channel's count from its stagger, even a change and
       its reversal between two snapshots. Writing the value in force changes nothing
   * - 0x02 to 0x05
     - ``ENABLE0`` to ``ENABLE3``
     - rw
     - 0xFFFF
     - bit i of ``ENABLEk`` enables channel 16k + i
   * - 0x06
     - ``BIST_CONTROL``
     - rw
     - 0
     - writing bit 0 as 1 starts memory BIST. Reads bit 0 busy, bit 1 done, bit 2 fail,
       other bits 0. After a start written here it reads busy with done and fail
       clear until status from after the start has arrived
   * - 0x07
     - ``BIST_CYCLES``
     - r
     - 0
     - ``clk`` cycles of the last BIST run, from the cycle after the core sees the request
       to the end of the SRAM initialization that follows, drain included, saturating at
       0xFFFF. While a run is busy, this register and the TAP's cycles field show its
       running count. The core sees a TAP request in the cycle in which its synchronized
       request is first high, and a ring request in the cycle after it takes the
       configuration word that carries it. A run without traffic counts 4,119 from the TAP
       and 4,118 from the ring
   * - 0x08
     - ``SHORT_COUNT``
     - r
     - 0
     - snapshots ended short by a tag change or at BIST entry, saturating
   * - 0x09
     - ``APPLIED_COUNT``
     - r
     - 0
     - configuration updates applied in the core, wrapping. Words that arrive while one
       snapshot is open are applied together and counted once. After a core reset it reads
       1 once the ring's values are applied, also when a word was in flight at the reset
   * - 0x0A
     - ``STATUS``
     - r
     - 0
     - bit 0 the core holds and applies the current ring values, bit 1 the core has had
       no configuration since its reset or is initializing its SRAMs

A written value is read back at once from the ring side. The core applies it later,
between two input snapshots, and ``APPLIED_COUNT`` then increments and ``STATUS`` bit 0
returns to 1. With the input quiet, the core's copy changes at most 9 ``ring_clk`` cycles and
5 ``clk`` cycles after the ``ring_clk`` edge that samples byte 3 of the write, which is under
10 ``ring_clk`` cycles at 20 MHz and 140 MHz. This counts a word already in flight, which the
write must wait for. When none is in flight, it takes 3 ``ring_clk`` and 5 ``clk`` cycles.
A write of 1 to ``BIST_CONTROL`` bit 0 travels to the core with the next
configuration word. The read-only registers show the core's values with a delay of a few
``ring_clk`` cycles. Writes to read-only or unused addresses have no effect, and reads of
unused addresses return 0.

After ``ring_rst_n`` the node counts bytes only from the first cycle in which
``ring_in_valid`` is low, so a frame that passes through the end of the reset is dropped,
and so are frames that follow it without a gap.


TAP
===

The TAP follows the IEEE 1149.1 state machine. Test-Logic-Reset, entered by ``trst_n``
or five ``tck`` cycles with ``tms`` high, selects IDCODE. The instruction register
captures 0001, and MBIST_CONTROL and BYPASS capture 0. Registers shift from ``tdi`` towards
``tdo``, least significant bit first, and ``tdo`` is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - IR
     - Instruction
     - DR bits
     - Meaning
   * - 0001
     - ``IDCODE``
     - 32
     - 0x15350001, a placeholder with manufacturer field (bits 11:1) 0, to be replaced by
       the chip's code (integration notes, TAP and memory BIST)
   * - 0010
     - ``MBIST_CONTROL``
     - 1
     - Update-DR with 1 starts memory BIST. It is ignored while the previous start is
       still crossing (about six ``tck`` cycles), and dropped while ``rst_n`` is low
   * - 0011
     - ``MBIST_STATUS``
     - 19
     - captured in Capture-DR as {fail, done, busy, cycles[15:0]}, the same values as
       ``BIST_CONTROL`` and ``BIST_CYCLES``. After a start made here, busy is shown
       until status from after the start has arrived, also when the start was ignored
       or dropped
   * - 1111
     - ``BYPASS``
     - 1
     - every other code selects BYPASS too


Partition ports
===============

``snp_partition`` is hardened once and placed four times without parameter overrides
(``SNAPSHOT_DEPTH`` = 1). Partition p owns channels with ``channel % 4 == p``, in slot
``channel[5:2]``. All ports are on ``clk``, inputs are registered at the pin, and
``rst_n`` is the top's synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains, ``scan_out`` tied low in RTL
   * - ``snap_in_valid``
     - in
     - 1
     - beat from the distributor
   * - ``snap_in_ready``
     - out
     - 1
     - from a register. High for a new snapshot only when a buffer is free, no enabled
       snapshot waits to start and the CMAC is idle or at step 233 of its snapshot. Stays
       high while a snapshot loads, except that it can be low for one cycle before the
       eighth beat
   * - ``snap_in_data``
     - in
     - 64
     - beat, packed as at ``in_data``
   * - ``snap_in_channel``
     - in
     - 6
     - full channel tag
   * - ``snap_in_abort``
     - in
     - 1
     - one-cycle pulse, drop the partly loaded snapshot
   * - ``snap_out_valid``
     - out
     - 1
     - residual beat, from the output register
   * - ``snap_out_ready``
     - in
     - 1
     - drives only the output register's load enable
   * - ``snap_out_data``
     - out
     - 64
     -
   * - ``snap_out_channel``
     - out
     - 6
     -
   * - ``cfg_beta``
     - in
     - 16
     - as ``BETA``. The three ``cfg_*`` are taken in the cycle after the first beat's
       transfer and must not change in that cycle
   * - ``cfg_interval``
     - in
     - 11
     - as ``INTERVAL``, 16 to 1024
   * - ``cfg_enable``
     - in
     - 16
     - enable per slot
   * - ``gs_request``
     - out
     - 1
     - a channel is due and away, not fetched yet
   * - ``gs_request_slot``
     - out
     - 4
     - its slot
   * - ``gs_urgent``
     - out
     - 1
     - the oldest waiting snapshot belongs to an away channel
   * - ``gs_command_valid``
     - in
     - 1
     - level, held until ``gs_command_ready``
   * - ``gs_command_store``
     - in
     - 1
     - 0 fetch, 1 store
   * - ``gs_command_slot``
     - in
     - 4
     -
   * - ``gs_command_ready``
     - out
     - 1
     - one-cycle pulse that transfers the command, only at a snapshot boundary (no
       snapshot running, no swap, no initialization). A second command to the same
       partition must not be presented in the cycle after a transfer
   * - ``gs_read_valid``
     - out
     - 1
     - fetch, 32 consecutive cycles from the sixth cycle after the transfer, no
       back-pressure
   * - ``gs_read_data``
     - out
     - 64
     - word i < 16 is basis memory 0 row i, word i >= 16 is basis memory 1 row i - 16
   * - ``gs_write_valid``
     - in
     - 1
     - store, 32 words in the fetch order, gaps allowed. Each is written two cycles
       after it arrives, and the slot is no longer away after the 32nd
   * - ``gs_write_data``
     - in
     - 64
     -
   * - ``bist_enable``
     - in
     - 1
     - drives ``A_BIST_EN`` of the three macros
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1
     - broadcast BIST enables
   * - ``bist_address``
     - in
     - 8
     -
   * - ``bist_pattern``
     - in
     - 1
     - data background bit, written to and compared against every data bit
   * - ``bist_clear``
     - in
     - 1
     - clears the sticky fail flags
   * - ``bist_fail``
     - out
     - 1
     - OR of the three macros' sticky fail flags
   * - ``init_request``
     - in
     - 1
     - pulse after BIST, reinitializes SRAMs, counters and away flags as after reset
   * - ``idle``
     - out
     - 1
     - no snapshot buffered, computing or waiting for output, and no swap open
   * - ``init_busy``
     - out
     - 1
     - SRAM initialization in progress, 257 cycles after reset or ``init_request``

The memory words (basis and inverse correlation) are given in the specification's
partition numerics section. The Gram-Schmidt unit reads and writes basis words in that
format.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A swap and a snapshot of one channel
     - The channel is marked away when its interval-th snapshot starts, and the fetch
       follows that snapshot's last write-back. Its next snapshot waits in the snapshot buffer until the store is done and then
       uses the new basis. Fetch and store happen only between snapshots, so a snapshot
       of another channel in that partition runs either wholly before or wholly after
       each of them.
   * - BIST started from the ring and the TAP
     - One run. A request that arrives while a run is in progress, or in the same
       ``clk`` cycle as the other, is ignored, and both status views show that run.
   * - A ring write during a snapshot
     - The snapshot keeps the configuration in force when its first beat was accepted
       at ``in_*``. The new value applies from the next snapshot that starts after the
       core has taken it. Beta and 1/beta are never mixed within one update.
   * - Back-pressure on both streams
     - ``out_ready`` low holds the output beat. The partitions keep computing into their
       snapshot buffers, and when those are full, ``in_ready`` falls. Either side may
       stall in any cycle, and beats are neither lost nor repeated.
   * - Two snapshots of one channel in a row
     - The second uses W and P as written back by the first, exactly as in the model,
       however closely they follow each other.
   * - Several ring writes that reach the core while one snapshot is open
     - They are applied together when that snapshot has been accepted, the last value
       written to each register wins, and ``APPLIED_COUNT`` increments once.
   * - A ring write during a BIST run
     - The value is applied during the run and used from the first snapshot after it.
   * - ``snap_in_abort`` and a beat in one cycle
     - The abort applies first, and the beat is the first beat of a new snapshot.
   * - A BIST request while a snapshot is partly loaded
     - The remaining beats of that snapshot are accepted, then ``in_ready`` stays low
       until the run and the SRAM initialization after it are over. The snapshot is
       processed before the March run starts, and sent before it too unless the next
       case applies.
   * - A BIST request while the input has stopped inside a snapshot, or while
       ``out_ready`` is held low
     - Entry goes on after 512 consecutive cycles in which no beat was accepted at
       ``in_*``, passed to a partition or taken from one, and no swap was under way; a beat
       accepted just before ``in_ready`` falls restarts that count only if it completes the
       snapshot.
       ``in_ready`` is low from then on. The open snapshot is ended short with no output
       and counted in ``SHORT_COUNT``, and the March run starts without waiting for the
       residuals. A beat accepted just before ``in_ready`` fell still joins the open
       snapshot, and if it is the eighth beat the snapshot is complete and processed
       before the March run. Residuals that have not left stay in the block through the
       run and leave in order after it, computed with the state from before the run.
       After the run the channelizer goes on where it stopped. The block takes the rest
       of the cut snapshot and drops it, up to its eighth beat or to a beat with another
       tag, which starts a new snapshot, so every later snapshot is framed as sent.


Resets
======

What each reset does alone and together, what the ports do during and after it, and the
minimum length of each reset are given in the specification (Resets).
