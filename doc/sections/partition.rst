Partition
=========

A partition (``snp_partition``) owns the 16 channels with ``channel % 4`` equal to its number.
It holds ``SNAPSHOT_DEPTH`` snapshot buffers in flip-flops, the sequencer with its complex
multiply-accumulate (CMAC) and reciprocal unit, two basis memories, the inverse-correlation
memory, the re-orthonormalization counters and the basis swap port of the Gram-Schmidt unit.
Inside the partition a channel is addressed by its slot, ``channel[5:2]``. The numbers and
roundings of each step are defined in the numerics section, and the partition matches
``model/past.py`` bit for bit.

A snapshot is loaded beat by beat into a free buffer, computed when the CMAC is free, and its
residual is written back over x in the same buffer. The residual leaves from that buffer in
arrival order while the basis and matrix updates of the same snapshot are still running. The
default ``SNAPSHOT_DEPTH`` is 1 (see Size and timing below). Because the buffer is handed back
at step 228, before the last write-back, one buffer still lets the next snapshot load under the
end of the current one.

Ports
-----

Every input is registered at the pin, and every output comes from a register. The one exception
is ``snap_out_ready``, which drives only the load enable of the output register bank
(``snap_out_valid``, ``snap_out_data``, ``snap_out_channel`` and the beat and order pointers of
that bank).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``snap_in_valid``, ``snap_in_data``, ``snap_in_channel``
     - in
     - 1, 64, 6
     - Snapshot beat from the distributor, beat b = {element 2b+1, element 2b}
   * - ``snap_in_ready``
     - out
     - 1
     - Admission (below)
   * - ``snap_in_abort``
     - in
     - 1
     - Drops the open snapshot; a beat in the same cycle starts a new one
   * - ``snap_out_valid``, ``snap_out_data``, ``snap_out_channel``
     - out
     - 1, 64, 6
     - Residual beats, in arrival order of the snapshots
   * - ``snap_out_ready``
     - in
     - 1
     - Load enable of the output register
   * - ``cfg_beta``, ``cfg_interval``, ``cfg_enable``
     - in
     - 16, 11, 16
     - Taken with the first beat of each snapshot
   * - ``gs_*``
     - in/out
     - 
     - Swap port (below)
   * - ``bist_*``
     - in/out
     - 
     - Registered once, then broadcast to the three memory wrappers; ``bist_fail`` is the
       registered OR of their sticky flags
   * - ``init_request``, ``init_busy``
     - in, out
     - 1, 1
     - Memory initialization
   * - ``idle``
     - out
     - 1
     - No snapshot buffered, computing or leaving, no swap, no initialization
   * - ``scan_out``
     - out
     - 4
     - Tied low; the flow stitches the chains

Snapshot schedule
-----------------

The sequencer counts steps from 0 when a snapshot starts. Every CMAC slot is issued at a fixed
step, so the schedule does not depend on data. When the last slot of a group is issued at step s,
the group's value is in the result register at step s + 5. Results of h, g and g/beta take two
more steps through the normalizer. A memory read whose data feeds the slot issued at step s has its address registered
at step s - 3.

.. list-table::
   :header-rows: 1

   * - Steps
     - Slots
     - Work
   * - 0
     - 
     - 1/beta starts in the reciprocal unit if beta differs from the last one inverted (ready at 8)
   * - 3 to 66
     - 64
     - y = W^H x, column k at steps 3 + 16k to 18 + 16k, reading one basis word per slot
   * - 20 to 29
     - 
     - The ten inverse-correlation words are read into the matrix registers (steps 23 to 32), and
       checked for a lost diagonal at step 33
   * - 69 to 84
     - 16
     - h = P y, row i at steps 69 + 4i to 72 + 4i (y of column 3 is ready at step 72)
   * - 85 to 88
     - 4
     - Residual of element 0
   * - 90
     - 
     - First exponent lowering, from the bound collected as the four h leave the CMAC (row 3 at
       step 89)
   * - 91 to 94
     - 4
     - q = y^H h
   * - 96 to 107
     - 12
     - Residuals of elements 1 to 3
   * - 99
     - 
     - The reload is decided and the second lowering is taken from q
   * - 100
     - 
     - d = beta + q after the second lowering, clamped, and the reciprocal of d starts (ready at 108)
   * - 101
     - 
     - The new exponent and 1/beta or 1 are fixed
   * - 108 to 111
     - 4
     - g = h / d
   * - 112 to 115
     - 4
     - Residual of element 4
   * - 116 to 119
     - 4
     - g / beta
   * - 120 to 163
     - 44
     - Residuals of elements 5 to 15; the last residual is written to the buffer at step 169
   * - 164 to 227
     - 64
     - W = W + e g^H, element (n, k) at step 164 + 4n + k; memory 0 row n is written at
       step 171 + 4n and memory 1 row n at step 173 + 4n
   * - 228 to 247
     - 20
     - P update, element k at steps 228 + 2k and 229 + 2k; its word is written at step 235 + 2k
   * - 253
     - 
     - Last matrix word written (end of the snapshot)

The CMAC is busy for 245 slots. The next snapshot may start at step 247 of the current one, so
back to back a partition starts a snapshot every 248 cycles, and the block one every 62 cycles
(2.26 M snapshots/s at 140 MHz).

Admission and the 272-cycle budget
----------------------------------

From its first beat at the port, a snapshot takes 10 cycles to be loaded and started if its
eight beats come back to back, and 254 cycles to its last write-back, 264 in all. A snapshot
that waits for the CMAC finishes at step 501 of the one ahead of it (247 + 254). The partition
therefore admits a new snapshot (raises ``snap_in_ready`` for its first beat) only when all of
these hold:

- a buffer is free besides the one of any snapshot being loaded,
- no snapshot of an enabled channel is loaded or being loaded that has not started,
- the CMAC is idle, or the running snapshot has reached step 233.

A first beat then arrives at step 234 or later and the snapshot ends within 268 counted cycles
of it.

Because ``snap_in_ready`` comes from a register and ``snap_in_valid`` is registered before
use, the partition decides ready for the next cycle without knowing whether a beat is being
taken in this one. While an open snapshot has seen six beats or fewer, ready stays high. When it
has seen seven and ready is high, a beat taken now may be the eighth, so ready for the next
cycle is the admission condition for a new snapshot. If that condition is false and the eighth
beat has not come, ready is low for one cycle and then high again for the eighth beat. With no
open snapshot, ready is the admission condition.

A snapshot of a disabled channel is marked as its own residual when its eighth beat is written.
It uses no CMAC time, so it does not hold back admission. It still leaves in arrival order.

The partition contains an immediate assertion that fails any snapshot taking more than
272 cycles from its first beat at the port to its last matrix write-back. Cycles in which a swap
is active or pending, cycles in which the snapshot waits for its away channel, and cycles in
which its next beat has not been sent are not counted. A second assertion fails a beat that finds
no buffer to take it.

Snapshot abort
--------------

``snap_in_abort`` frees the buffer of the open snapshot before any beat of the same cycle is
used. A beat in that cycle is the first beat of a new snapshot in the same buffer. The dropped
snapshot gets no order number, no output and no update.

Re-orthonormalization counters
------------------------------

Each slot has a 10-bit counter and away and fetched flags. When an enabled snapshot starts, its
slot's counter is loaded with ``channel * interval / 64`` if this is the slot's first snapshot
since initialization or since the interval value last changed, and is then incremented. The
interval of a snapshot is the one taken with its first beat. Every change of value counts, even
a change and its reversal between two snapshots, and writing the value in force changes nothing.
A change seen before the first beat of a dropped or disabled snapshot restarts the counts at that
snapshot's place in the order. When it reaches the interval, it is cleared and
the slot is marked away. Counting at the start rather than at write-back does not change the
order of events, because a fetch is accepted only after the last write-back. A snapshot of an
away slot waits in its buffer until the store of that slot is done, and the snapshots behind it
wait too.

Swap port
---------

``gs_request`` is high while a slot is away and not yet fetched. ``gs_request_slot`` names the
slot of the oldest waiting snapshot if it is away and not fetched, and otherwise the lowest such
slot. ``gs_urgent`` is high while the oldest waiting snapshot belongs to an away slot.

A command is taken when ``gs_command_valid`` has been seen high, no snapshot is running
(including the write-back after step 247), no swap is active and initialization is over. The
partition then raises ``gs_command_ready`` for exactly one cycle, and the command is transferred
in that cycle. While a command is pending or a swap is active, no snapshot starts. The unit must
not present a second command to the same partition in the cycle after a transfer.

.. list-table::
   :header-rows: 1

   * - Command
     - Behaviour
   * - Fetch
     - Thirty-two words are read on consecutive cycles, memory 0 rows 0 to 15 of the slot and
       then memory 1 rows 0 to 15. They appear on ``gs_read_data`` with ``gs_read_valid`` on 32
       consecutive cycles, the first six cycles after the transfer. The slot is marked fetched.
   * - Store
     - Each word with ``gs_write_valid`` is written as the next of the 32 words in the same order,
       two cycles after it arrives. After the 32nd word the slot's away and fetched flags are
       cleared, and a snapshot of that slot may start.

Memory initialization
---------------------

After reset and after ``init_request``, ``init_busy`` is high for 257 cycles while all 256
words of each memory are written with the initial state (W the first four identity columns,
P the identity with exponent 21, unused matrix words zero). The counters, away and fetched
flags are cleared at the same time. No snapshot is admitted while ``init_busy`` is high.

Memory ownership
----------------

The sequencer, the swap port and the initialization never access the memories in the same
cycle, so each memory takes the request whose enable is high. Read data is the wrapper's read
register, two cycles after the registered request. The sequencer's reads and writes are placed
so that a row is never written in a cycle when the same memory is read.

Clock gating
------------

Each of the 16 samples of a snapshot buffer is a 32-bit register on its own ``snp_clock_gate``,
enabled for a beat load or a residual write of that sample. ``test_mode`` holds the gates open.

Size and timing
---------------

A quick synthesis (Yosys ``synth -flatten``, ``dfflibmap`` and ``abc`` with the slow-corner
library, assertions removed) gives 28,468 cells for ``SNAPSHOT_DEPTH`` 1, of which 4,112 are
flip-flops and 16 clock gates. Each further buffer adds about 1,060 cells. The parts measured
separately are listed below. These are estimates before placement.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Complex MAC (three real 18x19 products in six partial products, alignment, accumulate)
     - about 10,500
   * - Reciprocal unit
     - about 3,100
   * - One snapshot buffer
     - about 1,060
   * - Counters, swap port, initialization
     - about 1,700
   * - Sequencer registers, normalizer, exponent logic and the rest
     - about 12,100

The complex MAC forms its product as ``(a_r + a_i) b_r``, ``a_r (b_i - b_r)`` and
``a_i (b_r + b_i)``, which needs three multipliers instead of four. The three sums are formed
ahead of the operand register, so that the first multiply stage holds only the partial products.

The clock leaves about 25 gate levels per stage at the slow corner, so no stage holds more than
one wide operation. Work that the schedule allows to start early is taken out of the long stages,
and no slot moves, so the schedule above holds as it is.

- The matrix operand takes three steps. Its element is decoded three steps ahead of the slot, the
  word is selected and its length taken in the next step, and it is rounded to 18 bits in the step
  before the slot.
- Each operand of the MAC is an AND-OR of its sources, selected by one-hot registers that are
  decoded from the next step. The buffer element is decoded two steps ahead, and its sample is
  registered in the step before the slot.
- The W shifts are registered per column, and the P shift is formed from the element two steps
  ahead of its slot. Their exponents are fixed once g/beta is written.
- Result routing is decoded from the tag of the accumulate stage, and h, g and g/beta are written
  through one-hot enables.
- y and W are rounded by a fixed 15 bits and e by 13. Only P keeps a variable shift, whose amount
  less one is registered while renormalize is fixed. The amount is registered four times, once for
  each half of the real and imaginary shifters, because a single register drove about a hundred
  selects through a tree of buffers.
- The normalizer's first step already shifts by the multiple of eight in the amount, decided from
  the top bits of the result rather than from its length. The second step shifts by at most seven
  and rounds.
- The product alignment does a floor right shift only. Its round bit enters the accumulator add as
  the carry, and a subtracting slot registers the inverted product with the inverted round bit,
  so the accumulate stage holds one add and the saturation.
- A conjugated slot forms a_r - a_i. Any other slot registers a_i inverted and adds b_r + b_i back
  with the third product, so that the third product is always added and the second multiply stage
  has no select.
- The accumulator is loaded with the preload when the first slot of a group enters the accumulate
  stage, so that no select sits in front of the add. The result register is a copy of the
  accumulator loaded only by the last slot of a group.
- The exponent lowering registers the largest term of h[0] to h[2] and its comparisons before step
  91, so that at step 91 only the term of h[3] is formed and compared.
- The re-orthonormalization counter takes the stagger of each buffer from a register, formed after
  the first beat.

The reciprocal unit adds beta to q in its first stage, beside the leading-one search, so that d
enters its input register without an add. Both products of the Newton-Raphson step are
registered as two partial products, which are summed in the next step.

The flow's synthesis gives 44,388 cells, of which 4,356 are flip-flops. After the flow's placement
with its timing repair, the worst setup slack at the slow corner is -0.23 ns (total -5.6 ns),
against -3.3 ns before any of the changes above. The worst remaining paths are the two multiply
stages of the MAC (-0.23 and -0.21 ns) and the first normalizer step (-0.19 ns).
