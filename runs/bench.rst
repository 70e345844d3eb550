=====
Bench
=====

The top-level bench (``tb/luxor_snp_tb.sv``) checks every output beat against the model's
vectors in ``tests/cases/``. It was run through ``signoff run --only lock,design,bench`` at
both levels. The partition is tested where it stands, inside the top.

Results on commit 66c4077 with the sharper checks described at the end:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Clk cycles
     - Figure
   * - workload
     - pass
     - 66,222
     - snapshot_interval_cycles 63.46 (limit 71.7)
   * - backpressure
     - pass
     - 52,951
     -
   * - disabled
     - pass
     - 25,840
     - interval 61.16
   * - reset_core
     - pass
     - 32,011
     -
   * - reset_ring
     - pass
     - 38,630
     -
   * - reset_tap
     - pass
     - 15,374
     -
   * - resets_min (random start)
     - pass
     - 69,033
     -
   * - ring_write
     - pass
     - 102,203
     -
   * - short
     - pass
     - 11,281
     -
   * - deadlock
     - pass
     - 35,540
     -
   * - quiet_strong
     - pass (fail before 51af6d3)
     - 37,908
     - 33.9 dB suppression
   * - mbist
     - pass
     - 118,886
     - mbist_cycles 8,553 (limit 19,999)

Faults the bench found and that were fixed in the RTL:

- The partition's 272-cycle assertion counted cycles spent waiting for input beats, and fired
  in ``backpressure`` (275 cycles) and ``mbist`` (453 cycles, a BIST request in the middle of
  a snapshot). The budget now leaves out gaps between a snapshot's own beats, as the
  specification states.
- An interval written from 8 to 16 and back with no snapshot between did not restart the
  re-orthonormalization counts.
- The first snapshot after a Gram-Schmidt swap differed from the model by 1 to 5 LSB.

``quiet_strong`` runs 56 zero snapshots at beta 0.5 until P reaches its exponent ceiling, then
a 40 dB interferer. The RTL matched the model bit for bit, but the residual came out 18.2 dB
larger than the input, against at least 20 dB of suppression, while floating-point PAST
recovers within about 10 snapshots. The model now lowers P and h a second time from the
computed y^H h before forming g, and recovers (33.7 dB in this run). Commit 51af6d3 put the
same step into the partition's sequencer at no cycle cost, and the run passes.

The checker was seen to fail on a bad input once: one flipped bit in a copy of
``resets_min.expected.hex`` gave ``output snapshot 249 beat 6 ... expected ...`` and BENCH FAIL.
Once every run passed, ``signoff`` drew its mutants. The partition's bench caught 24 of 30
(control 13 of 20) and the top's 21 of 30 (control passing), against 26 of 30 and 14 of 20.
A sharper ring-framing check after ``ring_rst_n`` (three frames back to back behind the one
that arrives during the reset) caught the framing survivor, and a floor of 3,840 BIST cycles
catches a stuck cycle counter.

A second round added checks inside the existing runs:

- Every run now checks that ``in_ready`` and ``out_valid``, ``ring_out_valid`` and ``tdo`` are
  low half a nanosecond after their reset falls, and ``reset_tap`` asserts ``trst_n`` in
  Shift-DR while ``tdo`` shows IDCODE bit 0. A TAP reset synchronizer that waits for a
  ``tck`` edge left ``tdo`` high.
- The fifth beat of a snapshot that follows an enabled snapshot in the same partition may be
  taken at the pins no earlier than 248 cycles after the first beat of the one ahead (3 cycles
  through the distributor, 10 to load and start, admission at step 233, and the distributor's
  four beats of storage). The RTL meets it exactly. ``deadlock`` now opens with four snapshots
  in a row for each partition. Admission that ignores the step gave 244.
- ``mbist`` ends with a ninth run started while Gram-Schmidt is idle. A busy flag that ended
  on the leftover count of the previous run never finished.
- ``quiet_strong`` takes two more channels of partition 0 to the number limits: one shrinks P
  direction by direction until its mantissas are below 17 bits, the other widens its gain and
  basis after 20 zero snapshots until the imaginary part of y passes 18 bits. The last snapshot
  puts one residual between 32,767.5 and 32,768 LSB before rounding. Suppression is 33.9 dB.
- ``ring_write`` runs channel 12 at interval 257, so its count passes 256 before it falls due.

.. list-table:: Mutants caught, on the working tree after commit b4f14e9
   :header-rows: 1

   * - Level
     - Before, all
     - After, all
     - Before, control
     - After, control
   * - ``snp_partition``
     - 24 of 30
     - 28 of 30
     - 13 of 20
     - 15 of 20
   * - ``luxor_snp``
     - 21 of 30
     - 24 of 30
     - 14 of 20
     - 15 of 20

The partition's draw changed with its RTL during this round, so the two partition columns are
not the same mutants. Of the six survivors at the top, three change nothing at the ports within
the specified ranges: a bit of the reciprocal's input below the 18-bit mantissa (d is at least
2^29), the imaginary side of the product alignment, which reaches a shift of 21 only in
y^H h where the imaginary part is unused, and an order FIFO entry that is read only with more
than 14 snapshots queued. The other three move the phase of the configuration and status
crossings by a few cycles and are not visible from the ports without timing those crossings.
The top stays below its bar and is listed in ``signoff/pending``. Coverage is 97.7% of lines and
95.4% of branches at the top and 98.1% and 95.8% in the partition, with no exclusions.

Crossings and configuration words
=================================

The top's mutants report on commit 0fe0cb8 listed six survivors of the 30 in the full draw.
Two of them (numbers 23 and 14 of the draw) were real holes in the bench, and two runs now
catch them:

- ``reset_core`` polls ``STATUS`` until bit 0 is set and ``SHORT_COUNT`` until it reads 0 after
  the 1.5 us core reset. With the first stage of the ring node's status synchronizer inverted,
  the status handshake still turns over in normal traffic, faster than it should, but after a
  core reset long enough for the ring side to settle it waits for an acknowledge that never
  falls. The old run read the frozen ``SHORT_COUNT`` of 1 during that reset and never asked
  again.
- ``ring_write`` ends with 28 trials of three writes sent with no gap between frames (beta,
  beta again, and an enable that turns off the channel of the next snapshot) while a snapshot
  is open after six beats. The first write crosses on its own during the open snapshot and the
  other two travel together behind it. The bench then times the last two beats from the ring
  edge that samples the last byte, one ``clk`` cycle later in each trial. The interface allows
  the next snapshot either word, so the vectors carry both outcomes, and the bench takes
  whichever the residual shows and holds the channel's following snapshot to the beta of the
  same word. A staged beta that is copied from the held word before the capture gives that
  snapshot the second beta with the old enable, which neither outcome has.

The new checks were each seen to fail once. A copy of the RTL with the status synchronizer
inverted stops ``reset_core`` with ``ring register 0a never read 0001 under mask 0003``. The
staged-beta mutant stops ``ring_write`` in trial 3 with ``output beat 0 of channel 5 ... matches
neither allowed outcome of group 3``, and so does the correct RTL with one bit flipped in that
trial's second snapshot in a copy of ``ring_write.expected.hex``. A copy of the ring node that
flips a bit of the forwarded second frame of each burst gives ``ring frame 9500e800 of a burst
came back as 9400e800``. ``reset_core`` now takes 32,138 clk cycles and ``ring_write`` 116,730,
and the bench check takes about 20 s against 18 s before. Coverage at the top is now 97.9% of
lines and 95.7% of branches.

.. list-table:: Mutants caught on commit 39febf8, against 0fe0cb8 (top) and 44a7d2c (partition) before
   :header-rows: 1

   * - Level
     - Before, all
     - After, all
     - Before, control
     - After, control
   * - ``luxor_snp``
     - 24 of 30
     - 26 of 30
     - 15 of 20
     - 15 of 20
   * - ``snp_partition``
     - 28 of 30
     - 28 of 30
     - 15 of 20
     - 15 of 20

The draw is the same before and after, so the top's columns compare the same mutants. The
four survivors at the top cannot be told apart at the ports:

- ``value2[8]`` of the reciprocal unit stuck at 1. The sequencer ties bits 46 to 35 of the
  unit's input to zero, so the sum with beta x 2^14 lies between 2^29 and 2^36 and never wraps.
  Its leading one is at bit 29 or above, the normalizer shifts right by at least 12, and bits 0
  to 11 never reach the mantissa.
- Entry 13 of the order FIFO loaded on every pop. ``in_ready`` needs at most 12 entries two
  edges before a push, and pushes are at least eight beats apart, so the FIFO never holds more
  than 13 entries and entry 13 is never read while it holds one.
- Bit 26 of the imaginary product's magnitude inverted in the length search of the alignment.
  It changes a product only when the shift to the left is 21 or more. The shifts of h and of
  P's own term are at most 3. With P positive semidefinite, ``|h_i|^2 <= P_ii y^H P y`` and the
  exponent lowering keep the W shift at or below 20 and the shift of the P subtraction below
  14, and the runs reach 7 and 4, ``quiet_strong`` included. Only y^H h is shifted further
  (25 in ``quiet_strong``), and its imaginary part is not used.
- The TAP's status receiver capturing while its acknowledge is high instead of low. The TAP
  then takes each status word at the fourth and fifth ``tck`` edges after it was loaded instead
  of the third, and counts it twice, so it trusts status after one word instead of two. The
  start handshake completes at the sixth edge after the start request rises, so every word
  counted after a start was loaded after the core had seen it, and shows the new run. What
  remains is one ``tck`` cycle of extra age, within the few cycles that the interface allows.

The top now meets its bar, and its row in ``signoff/pending`` is removed.

The sequencer's leading-one counts were rewritten after this round (``runs/clock_and_route.rst``,
runs 34 to 39), which changes the partition's RTL and so its draw. On that RTL (commit
de7cd09) ``signoff run --only bench,mutants`` passes at both levels: the partition catches 28
of 30 (control 15 of 20, one other mutant proved equivalent) and the top 26 of 30 (control 15
of 20). The top remains exactly at its bar, so a later draw can fall below it.

The order FIFO can hold 13 entries in the RTL, while ``doc/sections/top.rst`` speaks of at
most 12. In every bench run it holds at most 5, so the path in which a full FIFO holds
``in_ready`` low is not exercised.

Order FIFO depth
================

The order FIFO holds at most 13 entries. The merge signals room while it holds 12 or fewer,
and one more push can follow, because ``in_ready`` and the pin register lie between the room
signal and the push. The documents gave its size as 12 (the distributor and the interface's
snapshot streams) and as 16 (the specification's unit table), and no bench run filled it.

The 13 is what the design needs. Every entry stands for a snapshot in a partition's buffer,
since the distributor holds only four beats when it pushes the eighth, and one more comes from
the partition at the head of the FIFO: it hands its buffer back once its last residual beat is
in its output register, and while the merge is stalled that beat waits there and the buffer
takes the next snapshot. With the largest ``SNAPSHOT_DEPTH`` allowed (3) that is
4 x 3 + 1 = 13, and with the RTL's 1 it is 5. The RTL is right, so it is unchanged, and the
specification now gives 13 entries with this derivation (Luxor-SNP specification, Output
merge). The shift register has 16 stages, and the last three never hold an entry.

``backpressure`` now ends with a fill. With the output drained, the bench lets four beats of a
residual leave and then holds ``out_ready`` low until ``in_ready`` has been low for 400 cycles.
The merge holds three beats at a stall, so the residual's eighth beat waits in its partition.
The bench then requires exactly 4 x ``SNAPSHOT_DEPTH`` + 1 snapshots in flight at the ports,
holds the run to that number afterwards, and with 13 entries allows at most two beats of the
next snapshot after the FIFO is full. A round of 64 snapshots follows, checked in order as
usual. ``+snapshot_depth=N`` tells the bench the build's depth (1 by default). ``make
order-fifo`` (``scripts/order_fifo.sh``) builds the same bench with a copy of the partition whose
``SNAPSHOT_DEPTH`` default is 3, since Verilator takes no deep ``defparam``, and runs
``backpressure`` on it, then ``cut_depth3`` (section BIST entry and TAP status).

.. list-table:: ``backpressure`` before (commit 193a538) and after (commit da32cac)
   :header-rows: 1

   * - Build
     - Clk cycles
     - Output beats
     - Order FIFO entries
     - Beats taken when full
   * - RTL, before
     - 65,139
     - 5,632
     - 5 at most, not checked
     -
   * - RTL, after (``signoff run --only bench``)
     - 69,716
     - 6,144
     - 5, checked
     - 4
   * - Three buffers a partition (``make order-fifo``)
     - 68,327
     - 6,144
     - 13, checked
     - 2

With three buffers the run's 140-cycle stretches give 64.98 cycles a snapshot, against 70.00
with one. The bench check took 17 s before and after. The new checks were each seen to fail
once on scratch copies:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Build
     - Result
   * - Bench stops the output after three beats instead of four
     - RTL, ``signoff run --only bench``
     - ``order FIFO filled to 4 entries, 5 expected with 1 snapshot buffers a partition``
   * - The same
     - three buffers
     - ``order FIFO filled to 12 entries, 13 expected``
   * - Merge signals room up to 11 entries
     - three buffers
     - ``order FIFO filled to 12 entries, 13 expected``
   * - Merge signals room up to 13 entries
     - three buffers
     - ``4 beats taken with the order FIFO full, at most 2 expected``
   * - Thirteenth entry pushed with the wrong partition number
     - three buffers
     - ``1 output beats differ from the expected stream``; passes with one buffer
   * - Stage 8 (the head is stage 0) loaded from the push on every pop
     - three buffers
     - ``1 output beats differ from the expected stream``; passes with one buffer
   * - Partitions built with three buffers, bench told one
     - three buffers
     - ``6 snapshots in flight, more than the 5 order FIFO entries``

``signoff run --only coverage,mutants`` on commit da32cac gives the same figures as runs 42
and 41. The top has 97.9% of lines and 95.7% of branches, 26 of 30 mutants and 15 of 20 in
control logic, and the partition 98.3% and 96.4%, 28 of 30 and 15 of 20. One of the top's
survivors is still the order FIFO's pop condition stuck at 1 for one stage, which
loads that stage from the push on every pop. The report does not name the stage. Counting the
head as stage 0, for stages 12 to 15 the mutant changes nothing even with three buffers
(scratch copies for 12 and 13 pass), because after a pop the FIFO holds 12 entries at most,
and a push in the same cycle is what the mutant loads. For a stage of 4 to 11 only the
three-buffer build can catch it, as the stage 8 row shows, and sign-off's bench runs the
RTL's one buffer.

Survivors of sign-off run 68
============================

The mutant check of make signoff run 68 passed at both levels but left 16 survivors that no
proof removed. At the top 26 of 30 were caught (one set aside) and 15 of 20 in control logic
(two proved equivalent), and in the partition 28 of 30 and 15 of 20. We applied each of the 16
changes by hand to a scratch copy of the RTL, to the named instance alone (its modules on the
path down from ``luxor_snp`` copied under new names), built the bench as sign-off builds it and
ran all twelve runs with ``+verilator+rand+reset+1``, as the mutant runs do. All 16 passed every
run, so the copies reproduce the survivors. Scratch monitors in further copies recorded the
internal conditions named below over the same twelve runs.

Three changes came out of this:

- ``disabled`` ends with an interval change from 16 to 20 whose first snapshot in partition 2
  is of a disabled channel (34). That snapshot must hand the restart on, so channel 62, counted
  at interval 16 before, reloads its stagger of 19, falls due at once and gets a new basis
  before its next snapshot.
- ``ring_write`` ends with channel 47 back to back at interval 16 until it falls due. The
  snapshot behind that one waits in its buffer for the store, and a beta write is applied while
  it waits. It must still update with the beta taken at its first beat, and the channel's next
  residual shows which one it had.
- A second bench, ``tb/snp_partition_tb.sv``, drives the partition's own ports and is listed as
  an ``[[extra_bench]]`` in ``signoff/snp_partition.toml`` with one run, ``+test=swap_port``.
  It holds a fetch from the end of reset and requires that ``gs_command_ready`` is never high
  while ``init_busy`` is, nor for two cycles in a row, and that the 32 fetch words come on
  consecutive cycles from the sixth after the transfer. It changes the interval inside a
  snapshot and requires the restart at the next one (channel 60 falls due at once), then checks
  ``gs_request``, ``gs_urgent`` and ``gs_request_slot`` with two slots away, before and after a
  snapshot of one of them starts waiting, and swaps both back. It checks no residual values.
  It runs 2,217 clk cycles, about 10 ms.

The top's bench could not take a thirteenth run, so the first two are tails of existing runs,
generated by ``model/make_vectors.py`` like the rest. The partition bench exists because four
partition survivors change only what the partition shows at its own ports in cases that the
top never produces: the Gram-Schmidt unit presents no second command in the cycle after a
transfer and none while the partition initializes, the configuration is copied only while the
distributor is drained, and the order of swaps changes no value. Sign-off counts an extra bench
for the mutant check but not at a release, so at a release these four are survivors again.

Every kill was seen on the scratch copies, and the unmutated RTL passes every run of both
benches, with and without random initial values.

.. list-table:: Survivors of run 68 (number in the draw, instance as the report names it)
   :header-rows: 1
   :widths: 24 8 12 56

   * - Mutant
     - Level
     - Kind
     - Killing run, or why no input can tell it apart
   * - 9, ``u_partition1`` reciprocal ``value2[8]``
     - top
     - stuck at 1
     - Cannot be told apart. The input's bits 46 to 35 are zero and beta x 2^14 is added, so
       the sum is at least 2^29 and never wraps. Its leading one is at bit 29 or above, and the
       normalizer keeps bits lead - 17 to lead, never bit 8.
   * - 12, order FIFO stage 13 loaded from the push on every pop
     - top
     - stuck at 1
     - Cannot be told apart. Stage 13 holds an entry only with 14 or more queued, and the FIFO
       holds at most 4 x ``SNAPSHOT_DEPTH`` + 1 = 5 (13 with three buffers, see Order FIFO
       depth). A scratch monitor saw at most 5 in the twelve runs.
   * - 13, ``u_partition0`` imaginary alignment, ``magnitude[26]`` in the length search
     - top
     - inverted
     - Cannot be told apart, by the bound given in the round above. The length matters only
       for left shifts of 21 or more. A monitor saw them only in the y^H h sum (up to 25), whose
       imaginary half is never used. W and P shifts stay at 7 and 4 in the runs, and a search of
       150 model sequences (quiet stretches, one-LSB and full-scale snapshots, beta 0.5 to
       0xFFFF) reached 11 and 4.
   * - 26, TAP status receiver capturing while ``acknowledge`` is high
     - top
     - inverted
     - Open. The TAP takes each word one ``tck`` cycle later and counts it twice, so it holds
       busy for one word after a start instead of two. After an ordinary start that word already
       shows the new run (see the round above). The difference shows when the core ignores the
       start, while ``rst_n`` holds it or while a run from the ring is ending: a poll that lands
       in the one word between, about six ``tck`` cycles, reads the core's status where the
       specification promises busy. The bench does not aim a poll at that window.
   * - 90, ``u_partition3`` ``load_beat`` as the condition of the beta update
     - top
     - inverted
     - ``ring_write``. Beta is then reloaded from ``cfg_beta`` in every cycle in which no
       snapshot is loading, so a waiting snapshot starts with the newest value. Output snapshot
       1282 beat 0: ``ffa5fff1ffc10027``, expected ``ffa7fff1ffc10027``.
   * - 92, Gram-Schmidt arbiter ``take``
     - top
     - inverted
     - Open. The pointer moves while the unit is busy instead of at the grant, which changes
       which requesting partition is served first. Every swap still falls between the same two
       snapshots of its channel, so no output value changes, and urgent partitions still go
       first. The twelve runs took 241 of 716,369 clk cycles fewer and no
       interval figure moved. A check of the service order needs the unit's ports.
   * - 97, ``u_partition1`` sequencer ``start`` as the condition of ``slot``
     - top
     - stuck at 1
     - Cannot be told apart. The slot then follows the head buffer's channel. The sequencer
       reads ``slot`` last at step 232 (the last W write-back address; P writes use
       ``tail_slot``). The one buffer is handed back at step 228, but a snapshot is admitted only
       from step 233, so its first beat changes the channel at step 236 at the earliest. A
       monitor saw 232 and 236.
   * - 106, ``u_partition1`` ``open_found`` in ``buffer_left``
     - top
     - inverted
     - Cannot be told apart with ``SNAPSHOT_DEPTH`` 1. ``buffer_left`` is read only in the last
       branch of the ``snap_in_ready`` update. A beat with no open snapshot opens one and takes
       the branch for six or fewer beats seen, and with an open snapshot the only buffer is
       loading, so the free count is 0 either way.
   * - 111, ``u_partition2`` ``!enabled[b]`` in ``skipped_restart``
     - top
     - stuck at 0
     - ``disabled``. The restart mark is lost with the disabled snapshot. Output snapshot 389,
       six beats, first ``01a7ff490087fe4b``, expected ``019bff4b007ffe52``.
   * - 24, constant 48 in the clamp of ``p_shift``
     - partition
     - bit 2 inverted (52)
     - Cannot be told apart. Any left shift of 48 or more overflows in the alignment (length +
       shift > 47 even for a zero product), so 49 to 52 give the same saturated product as 48,
       and ``p_shift`` goes nowhere else.
   * - 29, ``exponent_lowered[5]`` in ``to_floor``
     - partition
     - stuck at 1
     - Open. Used only when the new P exponent would fall below 0, where it gives 32 instead
       of 0. No run reaches that floor, nor did 225 model sequences built to shrink P (quiet
       stretches to the ceiling, the collapse snapshots of ``quiet_strong``, then full-scale
       noise, beta 0.5 to 0xFFFF). We have no proof that no input reaches it.
   * - 92, ``!command_ready`` in the swap port's ready
     - partition
     - stuck at 1
     - ``swap_port`` (partition bench): ``gs_command_ready high for two cycles in a row``. At
       the top the unit's valid is already low in the second cycle.
   * - 93, ``load_position == 3'd0`` clearing ``interval_changed``
     - partition
     - stuck at 1
     - ``swap_port``: ``gs_request 0 gs_urgent 0 gs_request_slot 0, expected 1 0 15``. At the
       top no beat of an open snapshot reaches a partition after an interval change, and a
       monitor never saw one.
   * - 98, ``urgent``
     - partition
     - inverted
     - ``swap_port``: ``gs_request 1 gs_urgent 1 gs_request_slot 15, expected 1 0 15``. At the
       top it only reorders swaps (15 clk cycles over the twelve runs).
   * - 100, ``init_busy`` in the swap port's boundary
     - partition
     - stuck at 0
     - ``swap_port``: ``gs_command_ready high while init_busy is high``. At the top no slot is
       away and no command is presented while a partition initializes.
   * - 107, ``ahead < W_FIRST + 64`` in ``read_w``
     - partition
     - stuck at 1
     - Cannot be told apart. It adds basis reads of rows 0 to 7 at every fourth step from 225
       to 253, and no writes. A W write in the same cycle still takes its own memory. The last W operand is read
       at step 224, and the read registers are next used only after their next own read, by the
       following snapshot or by a fetch, which waits until no snapshot runs.

Sign-off's own check then ran once on each level, on commit bdee917 of this work, beside make
signoff run 70:

.. code-block:: text

   signoff run signoff/luxor_snp.toml --only bench,mutants -j 2 --out build/h_mut/so_top
   signoff run signoff/snp_partition.toml --only bench,mutants -j 2 --out build/h_mut/so_part

Both give SIGNOFF PARTIAL with bench and mutants passing. The top's report names 90 as caught
by ``test=ring_write`` and 111 by ``test=disabled``, and the partition's names 92, 93, 98 and
100 as caught by ``snp_partition_tb.test=swap_port``, with the same failure lines as the scratch
copies. The draw is the same as in run 68, since no RTL changed.

.. code-block:: text

   luxor_snp      control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   snp_partition  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
                  note: control: 75.0% by the design's own bench alone, which is what binds at a release

.. list-table:: Mutants caught, run 68 against commit bdee917
   :header-rows: 1

   * - Level
     - Run 68, all
     - bdee917, all
     - Run 68, control
     - bdee917, control
   * - ``luxor_snp``
     - 26 of 30
     - 26 of 30
     - 15 of 20
     - 17 of 20
   * - ``snp_partition``
     - 28 of 30
     - 28 of 30
     - 15 of 20
     - 19 of 20 (15 without the extra bench)

The twelve runs now take 721,905 clk cycles against 716,369 (``disabled`` 25,840 to 28,567,
``ring_write`` 116,730 to 119,539), and 6.5 s of simulation in the top's bench check. The
partition bench adds 2,217 cycles to each mutant run of the partition. The checks took 65 s
(bench) and 928 s (mutants) at the top and 62 s and 361 s in the partition, at two cores
beside run 70, against 62, 1,057, 25 and 510 s in run 68 at four cores. The mutant checks did
not get longer. The partition's bench check includes building the whole top, which the
smaller core count slows most.

Three survivors remain open, none of which a value check at the ports can see: the TAP's
status receiver (26 at the top), which only a poll aimed into one status word after an ignored
start could catch, the arbiter's pointer (92 at the top), which changes only the order of swaps,
and the floor of P's exponent (29 in the partition), which no input we could build reaches. The
first-drawn survivor 13 rests on the bound worked out in the round above, which we did not redo.
The four partition kills hold only while the extra bench counts, so at a release the partition
is at 15 of 20 again in control logic, still above its bar. Release run 71 then ran coverage,
the gate-level runs and the mutant check with the new runs and the new bench at both levels,
and all passed with the figures above.

A second look at the three open survivors found no check that the specification backs:

- 26, the TAP status receiver. A tail of ``reset_tap`` that drops two BIST starts by core
  resets and captures ``MBIST_STATUS`` 10 ``tck`` cycles after the second reset ends does fail
  the mutant (``MBIST_STATUS reads busy 0 done 0 fail 0 ... expected busy alone``), and sign-off's
  own check caught 26 with it on a scratch commit (bench 17 of 17, gatesim 24 of 24). We did not
  keep it, because the capture lands after the second status word that follows the request,
  where the TAP section allows either answer, and an instruction scan puts any poll at least
  10 ``tck`` cycles after the request. Only a start that the core takes in the one ``clk``
  cycle in which a ring-started run ends could tell the mutant apart inside the promise, and we
  did not try to align one.
- 92, the arbiter's ``take``. The Gram-Schmidt unit's Arbitration and swap section states the
  round-robin rule at the unit's own ports, inside the top. Sign-off mutates only its flattened
  copy of ``luxor_snp``, so a bench of the unit alone would never see the mutant, and at the
  top's ports the order shows only in stall timing, which the specification bounds (1,055
  cycles a channel) but does not fix.
- 29, the P exponent floor. The branch needs the stored exponent at 0 with the largest mantissa
  at 18 bits. Stepping the model over 24 sequences of 3,000 snapshots (noise, quiet then loud,
  alternating, beta from 0x8000 to 0xFFFF) brought the exponent no lower than 11. We have no
  proof that it is unreachable.

The first of these turned up a weakness of the release 1.1 design. After a BIST start that a
core reset dropped, the TAP cleared busy as soon as the start handshake ended, since its count
of status words was still full from before. It is fixed together with review row I3 (the next
section).

BIST entry and TAP status
=========================

Simulation at the ports of release 1.1 found three faults in the top's BIST entry and TAP
(review rows I1 to I3). The RTL was changed after the freeze for them, and three existing runs
gained tails that fail on release 1.1 and pass on the fixed RTL. Each tail is generated by
``model/make_vectors.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Tail
     - On release 1.1
   * - ``short``
     - A disabled channel stops after one to seven beats of a snapshot. A BIST start 300
       cycles later cuts it, and after the run the channelizer sends the rest and five more
       snapshots of the channel, which must come out as sent. Then the same with
       ``out_ready`` held low from the start, four beats of the second snapshot taken, and
       ``out_ready`` back 800 cycles after the start. ``SHORT_COUNT`` must rise by one a cut.
     - every later snapshot misframed (``8 output beats differ``)
   * - ``mbist``
     - The rest of a snapshot stopped after one or seven beats is offered 521 to 530 cycles
       after a BIST start whose request reaches the core at a fixed ``clk`` phase, so that one
       trial has its first beat taken in the last cycle before ``in_ready`` falls. Each
       snapshot must leave whole or not at all, ``in_ready`` must stay low from its fall to
       the end of the run, ``SHORT_COUNT`` must rise by one a cut and a cut run must take 4,630
       cycles. A third sweep races a snapshot of another channel against a partition 0
       snapshot stopped after one to three beats, so that the abort of the dropped entry is
       needed and lands in each slot of the buffer.
     - ``in_ready`` rose again after one cycle; at the race ``SHORT_COUNT`` rose by 2 and the
       run took 4,907 cycles
   * - ``reset_core``
     - A TAP start while ``rst_n`` is low, after a finished run, and ``MBIST_STATUS`` captured
       at the third and at the fourth ``tck`` edge after ``rst_n`` rises. It must read busy
       with done and fail clear, and later busy 0 and done 0.
     - busy 0, done 1, cycles 4,119 at the third edge
   * - ``cut_depth3`` (``make order-fifo`` only)
     - The ``out_ready``-low cut of ``short`` with three snapshot buffers a partition: seven
       snapshots of the disabled channel 21 back to back, of which the block takes three and
       four beats of the fourth, which the standstill cuts; the three snapshots after the cut
       one must come out as sent, and ``SHORT_COUNT`` must read 1.
     - the first snapshot after the cut one misframed (``8 output beats differ``)

With the fixed RTL the one-beat sweep keeps the snapshot up to offset 524 and cuts it from 525
(taken two cycles before ``in_ready`` fell) and 526 (one cycle before, the race). Every cut run
takes 4,630 cycles and raises ``SHORT_COUNT`` by one. The seven-beat sweep has its eighth
beat taken at 525, and that snapshot is processed before the March run. The ``mbist`` run
now simulates 326,149 ``clk`` cycles in 4.5 s, and the bench step took 32 s with eight jobs.

``cut_depth3`` is a run of its own, since its vectors expect three buffers a partition: on
the one-buffer RTL the block cuts the second snapshot, not the fourth. ``make order-fifo``
runs it after ``backpressure`` on the same build; it checks 560 output beats in 12,723
``clk`` cycles. Its release 1.1 figure comes from the same script on a copy of the tree with
release 1.1's RTL.

The new distributor logic changed the mutant draw at the top. Its first function check on the
fixed RTL (``signoff run --only lock,design,bench,coverage,mutants``) caught 25 of 30, with a
new survivor: the partition number of the aborts that a cut passes on from dropped buffer
entries, stuck in one bit for one of the three slots. The third ``mbist`` sweep above kills it
in every slot (seen on scratch copies with each slot mutated), and the check then caught 26 of
30 at the top (control 17 of 20) and 28 of 30 in the partition (control 19 of 20). The other
survivors are the ones discussed above, renumbered by one where the new logic comes first in
the draw (9, 97 and 106 are now 10, 99 and 107).
