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
