=============
Release 1.0
=============

Release 1.0 is tagged ``v1.0``. It is not signed off: the partition misses setup by 0.197 ns,
and the top fails its electrical check on six memory input pins (below).

The release run
===============

``make signoff THREADS=8 BUILD=build/t54 BLOCKS=build/p53 SIGNOFF_RUNS=build/signoff54
CHECKS=build/checks54 SIGNOFF_ARGS=--record`` ran in a clean checkout (a git worktree with an
empty ``build`` folder of its own beside the others) of commit a73a001. It took 2 h 48 min (10,078 s) and ended with 5 of its 19 steps failed. During
the top's build, before any sign-off step began, the checkout was moved to ce9c5e4, which
differs from a73a001 only in ``signoff/pending`` (the rows of top run 51 taken out, so that no
check would fail on rows gone stale). ce9c5e4 is the release run's commit.

The partition's steps found partition run 53 up to date. That run had been built by ``make
BUILD=build/p53 THREADS=8 snp_partition-gds snp_partition-views`` in a clean checkout of
131d4cf, whose flow, RTL and constraints are those of ce9c5e4 (the commits between change the
Makefile's ``signoff`` target, the README and ``signoff/pending``); its stage checksums, which
follow file content, matched. Every other step ran in the release run itself: the top from
synthesis to GDS with its two ECO rounds, the top's abstract, sign-off at both levels and the
own scripts.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``snp_partition-gds``, ``snp_partition-views``
     - up to date (partition run 53)
     - pass
   * - ``luxor_snp-gds``: top run 54 from synthesis, two ECO rounds, GDS
     - 82 min
     - pass
   * - ``luxor_snp-abstract``
     - 5 s
     - pass
   * - ``snp_partition-signoff``
     - 25 min
     - SIGNOFF OPEN: 29 passed; open: slack (setup -0.197 ns)
   * - ``luxor_snp-signoff``
     - 46 min
     - SIGNOFF FAIL: 29 passed; failed: electrical (slew of six memory inputs); open: levels
   * - ``snp_partition-scan-flush``
     - 1 min
     - pass: 4 chains shifted
   * - ``luxor_snp-scan-flush``
     - 2 min
     - pass: 20 chains shifted
   * - ``xcheck`` (four-state reset simulation)
     - 8 s
     - pass
   * - ``flat-timing``
     - 7 min
     - FAIL: setup -0.388 ns, TNS -25.4 ns (func and mbist, slow); hold met, +0.024 ns at fast
   * - ``clock-report``
     - 1 min
     - FAIL: skew 1.118 ns at slow (0.849 ns at one derate), at most 0.7; insertion delay 3.474 ns passes
   * - ``snp_partition-utilization``, ``luxor_snp-utilization``
     - 5 s
     - pass: partitions 53.2%, spine 44.0%, channels 39.84 um
   * - ``snp_partition-em-check``
     - 40 s
     - pass: Metal1 98.2% at worst
   * - ``luxor_snp-em-check``
     - 40 s
     - FAIL: Metal1 100.9% at a tie cell's VDD pin under a supply via stack of working memory 0
   * - ``snp_partition-trunk-check``, ``luxor_snp-trunk-check``
     - 20 s
     - pass
   * - ``snp_partition-check-floorplan``, ``luxor_snp-check-floorplan``
     - 40 s
     - pass

Figures
=======

Sign-off excerpts: ``signoff_snp_partition_run53.txt`` and ``signoff_luxor_snp_run54.txt``;
the runs are recorded in ``clock_and_route.rst`` and ``runs.rst``, and their figures in
``signoff.csv`` (written by the release run's ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (run 53)
     - Top (run 54)
   * - setup, slow corner, worst mode
     - -0.197 ns, 8 endpoints, TNS -0.567 ns
     - +0.045 ns
   * - hold, worst mode and corner
     - +0.015 ns (shift, fast)
     - +0.061 ns (fast)
   * - cells after synthesis
     - 43,463
     - 27,932
   * - cell area
     - 738,905 um2
     - 642,945 um2
   * - die
     - 1,860.96 x 1,005.48 um
     - 3,761.76 x 2,502.36 um
   * - power (workload)
     - 70.2 mW
     - 329.1 mW, the partitions and SRAMs included
   * - IR drop as sign-off reads it (VSS, VDD)
     - 0.127%, 0.084%
     - 0.589%, 0.284%
   * - coverage, lines and branches
     - 98.3%, 96.4%
     - 97.9%, 95.7%
   * - mutants (control)
     - 28 of 30 (15 of 20)
     - 26 of 30 (15 of 20)
   * - BIST through the TAP, gate simulation
     - 6,908 cycles, pass
     - 6,908 cycles, pass
   * - DRC, LVS
     - pass, pass
     - pass, pass

Release bars
============

``signoff run signoff/LEVEL.toml --release`` ran on the release build at both levels. Both fail,
on the items that the release run left open:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - partition
     - ``-D build=build/p53 --release -j 3 --out build/release54/snp_partition``, from 97e755d
       (whose partition configuration is the tag's; ``runs/signoff.csv`` then held run 50's
       figures, within 2% of run 53's, and ``record`` passed)
     - SIGNOFF FAIL: 30 passed; failed: slack (setup -0.197 ns, func and mbist)
   * - top
     - ``-D build=build/t54 -D blocks=build/p53 --release -j 10 --out build/release54u/luxor_snp``,
       from 2277fbd (the tag's configuration and figures), with the release run's partition
       sign-off beside it for ``levels``
     - SIGNOFF FAIL: 31 passed, ``rebuilt`` (the committed abstract and pin table) and
       ``record`` among them; failed: electrical (the six memory input slews), levels (the
       partition's open setup)

A first top run of the release bars from 97e755d (``build/release54t``) also failed ``record``,
since that commit's ``runs/signoff.csv`` still held top run 51's figures; it is superseded by
the run above.

After the release run
=====================

The tag's commit adds to ce9c5e4 the records of this run (``runs/``, the README, the
integration notes, ``signoff/pending`` with the run's rows, ``runs/signoff.csv``), and the
top's abstract and pin table as committed hand-off views (``views/``) with their
``[[rebuilt]]`` entries in the top's sign-off configuration. The release run's top sign-off ran
without those entries (``rebuilt``: N/A); ``signoff run signoff/luxor_snp.toml --only rebuilt
-D build=build/t54 -D blocks=build/p53`` on the release build passes (2 of 2). The flow, the
RTL and the constraints of the tag are those of the release run.
