===============
First synthesis
===============

The first synthesis of the full-size RTL was run with the project's Yosys script
(``make snp_partition-synth``, ``make luxor_snp-synth``) on the working tree after commit
99b38c0. Cell counts are given with and without the buffers that ABC inserts, because the
floorplan stage removes those before placement.

.. list-table::
   :header-rows: 1

   * - Level
     - SNAPSHOT_DEPTH
     - Cells with ABC buffers
     - Cells without them
     - Flip-flops
     - Area (um2)
   * - snp_partition
     - 1
     - 44,467
     - 34,610
     - 4,007
     - 573,408
   * - luxor_snp (partition as a black box)
     - n/a
     - 33,763
     - 26,421
     - 3,620
     - 448,384

The plan expected 19,000 cells for a partition and 13,000 for the top. ``SNAPSHOT_DEPTH``
is therefore set to 1, the value nearest the estimate; each further buffer adds about 1,060
cells. Depth 1 still sustains the rate, because the buffer is released at step 228 and the next
snapshot loads while the current one finishes its update (248 cycles from start to start in
the partition check, 63.46 cycles a snapshot for the block in the bench's workload run).

The partition is about 1.8 times the estimate. The complex MAC with its two 48-bit aligners
and accumulators takes 10,500 cells and the reciprocal unit 3,100. The top is twice its
estimate, mostly the Gram-Schmidt unit's own complex MAC (about 10,300 of its 15,800 cells).
Both stay under the size check's bar of 1.5 times the locked ceilings, but the placed
partition (45,370 cells in run 5b, with 3,893 tie cells and repair buffers) is above the
locked ceiling of 38,000 and the top (26,421) above 26,000. These are listed as open.
