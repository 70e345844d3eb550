==================================================
Make signoff run 85: sign-off from an empty folder
==================================================

Run 85 is ``make signoff THREADS=7 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` in a clean clone of
commit 3df4991 with an empty build folder, on the project's 15-core machine with no other run
beside it. It built the partition to GDS and its views, the top to GDS against them, ran
``signoff run`` at both levels and then the project's own scripts. The levels' stages ran at
their pinned thread counts (partition 6, top 8; the sign-off runs and own scripts at 7).

Rebuilt layouts
===============

Every stage's checksum file (``build/LEVEL/*.sum``: the sums of the stage's inputs, its
source database among them, and its settings) equals that of partition run 80 and top run 84,
with the build folder's name taken out of the paths. The partition's final database and all
seven of its views, and the top's final database, are equal byte for byte to those runs'
(``cmp``). The GDS files differ only in the date of their header. So run 85 rebuilt the
signed-off layouts of runs 80 and 84 from the committed files, and the figures of their
records hold for it.

Results
=======

All 19 steps of the target pass (``signoff: 0 of 19 steps failed``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``snp_partition-signoff``
     - SIGNOFF PASS, 30 checks: setup +0.144 ns, hold +0.019 ns, DRC and LVS clean
       (``signoff_snp_partition_run85.txt``)
   * - ``luxor_snp-signoff``
     - SIGNOFF PASS, 32 checks: setup +0.247 ns at ``u_merge.out_data[9]``, hold +0.077 ns,
       DRC and LVS clean (``signoff_luxor_snp_run85.txt``)
   * - ``flat-timing``
     - pass: setup +0.001 ns at slow in ``func`` and ``mbist`` (the partitions'
       ``sum_a1[17]``), +3.413 ns in ``shift``; hold +0.056 ns at fast in every mode
   * - ``clock-report``
     - pass: ``clk`` insertion delay 3.067 ns, skew 0.544 ns at slow (0.271 ns at one derate)
   * - scan flush at both levels, ``xcheck``, utilization, EM, trunk check and floorplan check
       at both levels
     - pass

Both sign-off runs wrote the same 15 and 14 figures to ``runs/signoff.csv`` as the runs it
holds, so the file is unchanged.

Time
====

The target took 5 h 35 min, with a 21-minute CI trial beside it for part of the time: the
partition to GDS 2 h 19 min and its views 2 min, then the top to GDS and its abstract 2 h 12
min with the partition's sign-off (30 min) and its own scripts beside it, the top's sign-off
53 min with the scan flush beside it, and the flat timing, clock report and the top's EM and
trunk checks 9 min after it.
