Gram-Schmidt unit
=================

The Gram-Schmidt unit (``snp_gram_schmidt``) sits in the centre of the spine and serves all four
partitions. When a partition's channel reaches the re-orthonormalization interval, the partition
marks the channel away and raises ``gs_request``. The unit fetches the channel's 32 basis words
into its two working memories, orthonormalizes the four 16-element complex columns by modified
Gram-Schmidt and stores the words back. It holds one channel at a time, and an away basis exists
only in the working memories between the end of its fetch and the end of its store. The
arithmetic is fixed exactly by the reference model ``model/gram_schmidt.py``
(``orthonormalize(W)``), and the RTL matches it bit for bit.

The unit contains the arbiter (``snp_gs_arbiter``), the sequencer, one pipelined complex
multiply-accumulate (``snp_gs_cmac``), the inverse square root (``snp_inverse_sqrt``) and two
``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros behind the ``snp_sram_64x64`` wrapper.

Ports
-----

Partition p uses bit p of each 4-bit vector and field p of each wider vector
(``gs_request_slot[4p+3:4p]``, ``gs_read_data[64p+63:64p]``). Every output is driven by a register,
except ``bist_fail`` (the OR of two flags) and ``idle`` (a decode of the state register).

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the synchronized core reset
   * - ``test_mode``
     - in
     - 1
     - Not used inside (the unit has no clock gate)
   * - ``gs_request``
     - in
     - 4
     - Partition has a channel due and away, not fetched yet
   * - ``gs_request_slot``
     - in
     - 16
     - Slot of that channel
   * - ``gs_urgent``
     - in
     - 4
     - Partition's oldest waiting snapshot needs an away channel
   * - ``gs_command_valid``
     - out
     - 4
     - Command to one partition, held until ``gs_command_ready``
   * - ``gs_command_store``
     - out
     - 1
     - 0 fetch, 1 store (shared by the partitions)
   * - ``gs_command_slot``
     - out
     - 4
     - Slot of the command (shared)
   * - ``gs_command_ready``
     - in
     - 4
     - Partition accepts the command at a snapshot boundary
   * - ``gs_read_valid``, ``gs_read_data``
     - in
     - 4, 256
     - Fetched words, 32 consecutive cycles
   * - ``gs_write_valid``, ``gs_write_data``
     - out
     - 4, 64
     - Stored words (data shared)
   * - ``bist_enable``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_pattern``, ``bist_clear``
     - in
     - 1
     - BIST broadcast, as at the partitions
   * - ``bist_address``
     - in
     - 6
     - BIST word address
   * - ``bist_fail``
     - out
     - 1
     - OR of the sticky failure flags of both working memories
   * - ``init_request``
     - in
     - 1
     - Pulse after BIST that returns the unit to its reset state
   * - ``idle``
     - out
     - 1
     - No channel is held and no command is open

Arbitration and swap
--------------------

When the unit is idle, the arbiter looks first at partitions whose ``gs_request`` and
``gs_urgent`` are both high, and otherwise at every partition with ``gs_request``. Among these
candidates it takes the first one after the partition it served last, so requests are served
round robin. The slot is sampled from ``gs_request_slot`` in the same cycle.

The unit then raises ``gs_command_valid`` with ``gs_command_store`` low. Once the partition
accepts, the unit writes the 32 words that arrive with ``gs_read_valid`` into its working memories.
After the last update the unit raises a store command for the same partition and slot, and after
acceptance it sends the 32 words on 32 consecutive cycles, the first one four cycles after the
cycle of acceptance. The unit sends no fetch command before the store of the previous channel has
ended, so it holds at most one basis.

Working memory layout
---------------------

The fetched words keep the basis memory layout, and the last step writes its two columns to the
upper half of memory 0, so the store reads memory 0 only.

.. list-table::
   :header-rows: 1

   * - Memory
     - Rows
     - Word
     - Written by
   * - 0
     - 0 to 15
     - {W[n][1], W[n][0]}
     - Fetch words 0 to 15, then the updates of steps 0 and 1
   * - 1
     - 0 to 15
     - {W[n][3], W[n][2]}
     - Fetch words 16 to 31, then the updates of steps 0 to 2
   * - 0
     - 16 to 31
     - {W'[n][3], W'[n][2]}
     - Update of step 3

Every element is {Q[15:0], I[15:0]} in two's complement Q1.14.

Arithmetic
----------

Let v_k be column k. Step k (0 to 3) first forms the norm and the inner products exactly, with
no rounding:

    N = sum over n of \|v_k[n]\|^2,   C_j = sum over n of conj(v_k[n]) v_j[n]  for j > k.

It then scales column k to unit length and removes the projection onto column k from every later
column, with factors derived from 1/sqrt(N) and C_j / N. Working with the unscaled column this
way lets each pass handle one memory row at a time. In the formulas below ``>>`` is an
arithmetic right shift (rounding toward minus infinity), rnd(p, s) = (p + 2^(s-1)) >> s rounds
half up, and sat16 clamps to -32768 to 32767.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - Basis elements v, q (I and Q)
     - signed Q1.14
     - 16
   * - N, C_j (real and imaginary)
     - signed integer, unit 2^-28
     - 37
   * - x, the normalized norm
     - unsigned Q0.17, 0.25 <= x < 1
     - 17
   * - y, the root mantissa
     - unsigned Q1.16
     - 17
   * - Y = y^2 >> 17
     - unsigned Q2.15
     - 17
   * - M, D (real and imaginary)
     - signed integer mantissa
     - 18
   * - Shifts: scale s_q, update s_j
     - 3 to 20, 1 to 35
     - 5, 6

Inverse square root. With z the number of leading zeros of N in 36 bits, let 2t be z rounded
down to even. Then x = (N << 2t) >> 19 and y starts from the table entry T[x >> 12],
where T[i] = 0 for i < 8 and otherwise (isqrt(2^40 div (2i + 1)) + 1) >> 1, which is 2^19 / sqrt(2i + 1)
rounded. Two Newton-Raphson steps follow, each computing

    b = (x y) >> 17,  e = (b y) >> 16,  h = (3 * 2^16 - e) >> 1,  y = min((y h) >> 16, 2^17 - 1).

Over every x, y * 2^(t - 34) is within a relative error of 2.3e-5 of 1/sqrt((x << 19) >> 2t),
the norm without the low bits that x drops, and within 3.5e-5 of 1/sqrt(N).
A zero column gives x = 0, T = 0 and y = 0, so its output column is zero and the later columns
are left unchanged.

Projection factors. For each j > k, let c be the smaller of the redundant sign-bit counts of the
real and imaginary parts of C_j in 37 bits (36 for zero). Then M = (C_j << c) >> 19, taken for the
real and imaginary parts, D = (M Y) >> 17 for each part, and s_j = 15 + c - 2t, clamped to
1 to 35. D * 2^(-s_j) approximates C_j / N. The clamp at 1 is reached only when column k is a
few LSB long and column j is near full scale, and the projection is then reduced. The clamp at 35
changes no result.

Update. For every row n, with s_q = 20 - t,

    q_k[n] = sat16(rnd(v_k[n] y, s_q)),   v_j[n] = sat16(v_j[n] - rnd(v_k[n] D_j, s_j)),

each applied to the real and imaginary parts of the complex products. Column k is replaced by
q_k. Columns whose elements leave the Q1.14 range during the update saturate, which only happens
for columns far from unit length.

Accuracy
--------

Running ``python3 model/gram_schmidt.py`` checks the model in floating point and exits non-zero
on a failure. It measures the largest entry of \|W'^H W' - I\| and the largest element
difference from a floating-point modified Gram-Schmidt of the same quantized input, over 200
cases of each kind.

.. list-table::
   :header-rows: 1

   * - Input
     - Limit on \|W'^H W' - I\|
     - Limit on \|W' - Q\|
     - Measured (both)
   * - Random, elements of standard deviation 0.25
     - 3e-4
     - 3e-4
     - 1.4e-4, 1.5e-4
   * - Random, elements of standard deviation 0.02
     - 3e-3
     - 3e-3
     - 1.1e-3, 1.6e-3
   * - Orthonormal basis after 5 % drift
     - 3e-4
     - 3e-4
     - 1.5e-4, 1.3e-4
   * - Columns 1 to 3 equal to column 0 plus noise of 0.1
     - 1e-3
     - 1e-3
     - 3.8e-4, 2.5e-4
   * - Columns 1 to 3 equal to column 0 plus noise of 0.01
     - 1e-2
     - 1e-2
     - 3.1e-3, 3.7e-3

The error grows as columns become dependent, because the residual of a nearly dependent column
is held in the same 16-bit elements before it is normalized. For a basis kept by the tracking
recursion the columns stay near unit length and near orthogonal, as in the first and third
rows of the table.

Schedule
--------

Each step has a gram pass, the inverse square root and an update pass. A pass reads row n of
both memories (memory 1 only from step 2 on) into the row registers every 4 - k cycles and issues
one CMAC slot per cycle, so the gram pass gives 16(4 - k) slots and the update pass the same
number. The gram pass ends with one row of zero slots, which resolves the carry that the split
accumulators keep between their low and high parts. The update pass starts while the last
projection factors are still being formed. An update result is written back to its row while the
same memory is not being read, so a write can wait one cycle. Before the gram pass of step 3,
which reads memory 1 every cycle, and before the store, the unit waits until every write is done.

.. list-table:: Cycles of the four steps of one channel
   :header-rows: 1

   * - Phase
     - Step 0
     - Step 1
     - Step 2
     - Step 3
   * - Gram pass with zero slots
     - 68
     - 51
     - 34
     - 17
   * - Drain before the inverse square root
     - 9
     - 9
     - 9
     - 9
   * - Inverse square root and factors
     - 23
     - 22
     - 21
     - 15
   * - Update pass
     - 64
     - 48
     - 32
     - 16
   * - Write drain
     -
     -
     - 12
     - 12

The steps take 471 cycles. The fetch command takes 3 cycles when the partition accepts it at
once, because it passes the partition's pin register and the ready comes back registered. The
first fetched word arrives six cycles after acceptance and the last 38 cycles after it. The
store command takes another 3 cycles and the store 35, and the unit is idle for at least one
cycle before the next grant. A channel therefore takes 551 cycles, of which 320 are CMAC
slots. These figures were measured on every swap in RTL simulation of the bench runs. Each
command can also wait for the partition's snapshot boundary. Once the command is at the
partition's pins, the partition starts no further snapshot, so the wait is at most the rest
of one snapshot's schedule, about 252 cycles (the longest measured). A channel occupies the
unit for at most
551 + 2 x 252 = 1,055 cycles.

At interval 16 the stagger (channel x 16) / 64 is shared by the four channels 4k to 4k + 3,
one in each partition. They come due on consecutive block snapshots, and the next four come
due 60 block snapshots later (once in every 1,024 the gap is 124). At the required rate of
71.7 cycles a snapshot the groups are 60 x 71.7 = 4,302 cycles apart, and the unit serves a
group in at most 4 x 1,055 = 4,220 cycles even when every wait is the longest. It never
falls behind, and each channel is back before its next snapshot, which comes 64 block
snapshots after it fell due. At interval 15 some groups have five channels in 60 block
snapshots, 5,275 cycles of work in 4,302, so 16 is the shortest interval at which the unit
keeps up. The waits in the bench are much shorter on average (about 205 cycles before a
fetch and 44 before a store), and the sustained workload at interval 16 runs at 63.46
cycles a snapshot with 56 swaps.

CMAC
----

The CMAC multiplies a 16-bit complex element by an 18-bit complex operand. Stage 1 forms the
products with the upper and lower nine bits of the operand, stage 2 adds them, and stage 3
combines the real and imaginary parts. In a gram slot the element is conjugated as it enters the
operand register, so the combine never changes sign. Stage 4 either adds
into one of the four accumulators or shifts right by s - 1. Stage 5 rounds, subtracts from the old
element in an update slot and saturates. It adds the last bit shifted out as a carry-in, and
when the halved value does not fit in 17 bits the result saturates by its sign alone, so the
carry chain is 18 bits long. A slot issued in cycle c gives its result in cycle c + 6. Each
accumulator is kept as a 20-bit low part, a 17-bit high part and the carry out of its last low
addition, which the next addition adds into the high part, so no 37-bit carry chain has to settle
in one cycle.

Reset and BIST
--------------

``rst_n`` and ``init_request`` both return the sequencer, the arbiter pointer and all pending
writes to their reset state. ``init_request`` must be given only while ``idle`` is high, because
a channel held by the unit would be lost. BIST entry waits for every swap to end, so the working
memories hold no basis when the March test overwrites them. The BIST signals go straight to the
two wrappers, and the unit must be idle while ``bist_enable`` is high.
