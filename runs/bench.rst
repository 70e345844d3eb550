=====
Bench
=====

The top-level bench (``tb/luxor_snp_tb.sv``) checks every output beat against the model's
vectors in ``tests/cases/``. It was run through ``signoff run --only lock,design,bench`` at
both levels. The partition is tested where it stands, inside the top.

Results on commit fbc3986, unchanged since 7ecfee8 apart from quiet_strong:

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
     - 38,637
     -
   * - reset_tap
     - pass
     - 14,929
     -
   * - resets_min (random start)
     - pass
     - 69,033
     -
   * - ring_write
     - pass
     - 49,111
     -
   * - short
     - pass
     - 11,281
     -
   * - deadlock
     - pass
     - 30,977
     -
   * - quiet_strong
     - pass (fail before 51af6d3)
     - 24,800
     - 33.7 dB suppression
   * - mbist
     - pass
     - 101,864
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
catches a stuck cycle counter. Of the rest, the admission timing of ``snap_in_ready`` and the
configuration and status crossings need directed runs that were not written yet, and three
change nothing at the ports within the specified ranges. Coverage has not been run yet.
