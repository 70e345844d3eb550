=============
Release 1.1
=============

Release 1.1 is tagged ``v1.1`` on commit e829d13. It is signed off: the release run passed all
19 steps of ``make signoff``, and the release bars gave SIGNOFF PASS at both levels on its
build. The design is the one of make signoff runs 68 and 69. What the release adds is a timing
model that is nowhere optimistic, a BIST results report from the final netlists, a sharper
bench for the mutant survivors, side-by-side steps in ``make signoff`` and the causes of three
margins (``margins.rst``).

The release run
===============

``make signoff THREADS=8 SIGNOFF_JOBS=2 BUILD=build/t67 BLOCKS=build/p66
SIGNOFF_RUNS=build/signoff71 CHECKS=build/checks71 SIGNOFF_ARGS=--record`` ran in a clean
checkout (a git worktree) of e829d13 and is make signoff run 71. It took 78 minutes (4,700 s)
and passed all 19 steps.

Both levels were found up to date. Partition run 66 and top run 67 were built by the flow of
aa18cc8, and no input of any of their stages has changed since: between aa18cc8 and e829d13
only the Makefile's ``signoff`` and hand-off rules, ``flow/handoff.tcl``,
``flow/gds_image.py``, the bench, the partition's sign-off configuration and the records
changed, and the stage checksums, which follow file content, matched. The stream-out of each
level and the partition's views follow file dates, so the new checkout wrote them again, with
the same content (the top's ``rebuilt`` check compared the abstract and pin table with the
committed ones). Every sign-off run and own script ran in the release run itself. Another
machine load ran beside it, the rebuild from an empty folder (run 70) and, from 07:20, the
release bars, so its times are longer than run 68's (70.7 minutes, one step at a time, alone).

.. list-table:: Steps of the release run (end times on 2026-12-26, start 06:53:57)
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``snp_partition-gds``, ``snp_partition-views``, ``luxor_snp-gds``, ``luxor_snp-abstract``
     - up to date (partition run 66, top run 67); stream-outs and views written again, 3 min
     - pass
   * - ``xcheck`` (four-state reset simulation)
     - 6 s
     - pass
   * - ``snp_partition-signoff``
     - 24 min
     - SIGNOFF PASS: 29 passed
   * - ``luxor_snp-signoff``, after the partition's
     - 47 min
     - SIGNOFF PASS: 31 passed
   * - ``snp_partition-scan-flush``, ``luxor_snp-scan-flush``
     - 2 and 5 min, beside the partition's sign-off
     - pass: 4 and 20 chains shifted
   * - ``flat-timing``
     - 8 min
     - pass: setup +0.001 ns (func and mbist, slow), hold +0.032 ns (fast)
   * - ``clock-report``
     - 2 min
     - pass: skew 0.635 ns (0.368 ns at one derate), insertion delay 3.097 ns
   * - utilization, EM, trunk and floorplan checks of both levels
     - under 1 min each, beside the sign-off runs
     - pass

Every own script's log equals run 68's apart from times and paths, and flat timing gives the
same slack in every mode and corner. ``--record`` wrote the same figures to
``runs/signoff.csv`` as run 68, so the file is unchanged. Excerpts:
``signoff_snp_partition_run71.txt`` and ``signoff_luxor_snp_run71.txt``. ``lock`` was not
applicable in that worktree, which has no locked limits beside it; the release bars below
compared them.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Partition (run 66)
     - Top (run 67)
   * - setup, slow corner, worst mode
     - +0.144 ns
     - +0.243 ns
   * - hold, worst mode and corner
     - +0.019 ns
     - +0.068 ns
   * - cells after synthesis
     - 44,477
     - 28,081
   * - cell area
     - 734,080 um2
     - 635,820 um2
   * - power (workload)
     - 69.6 mW
     - 326.2 mW, the partitions and SRAMs included
   * - IR drop as sign-off reads it (worst net)
     - 0.142%
     - 0.572%
   * - coverage, lines and branches
     - 98.4%, 96.4%
     - 97.9%, 95.7%
   * - mutants (control)
     - 28 of 30 (19 of 20; 15 of 20 by the design's own bench)
     - 26 of 30 (17 of 20)
   * - BIST through the TAP, gate simulation
     - 6,908 cycles, pass
     - 6,908 cycles, pass
   * - DRC, LVS
     - pass, pass
     - pass, pass

Release bars
============

From a second clean checkout of e829d13, beside the locked limits, ``signoff run ...
--release`` ran on the release run's build at both levels. The partition's ran first into
``build/release71/snp_partition``, and the top's beside it into ``build/release71/luxor_snp``,
so that its ``levels`` check read the partition's release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - partition
     - ``-D build=build/p66 --release -j 4 --out build/release71/snp_partition``, 21 min
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, levels
   * - top
     - ``-D build=build/t67 -D blocks=build/p66 --release -j 6 --out build/release71/luxor_snp``,
       25 min
     - SIGNOFF PASS: 33 passed; not applicable: frozen

Against an ordinary run, the bars compared the locked limits (``lock``, 2 of 2) and the main
figures with ``runs/signoff.csv`` (``record``, 16 of 16 and 17 of 17, within 2%). They counted
coverage and mutants by the design's own bench alone, which drops the partition's control
mutants from 19 to 15 of 20 (the port-level bench's four kills) and leaves coverage at 98.4%
and 96.4%. The DRC of both levels notes that the kit's extra rules were not run, since each is
a release of over 10,000 cells. Every other check and note is the ordinary run's. Excerpts:
``signoff_snp_partition_release71.txt`` and ``signoff_luxor_snp_release71.txt``.

Hand-off
========

``make handoff THREADS=4 BUILD=build/t67 BLOCKS=build/p66 SIGNOFF_RUNS=build/signoff71`` and
``make handoff-view-check`` with the same folders ran in the release run's checkout after it.
They wrote ``handoff_supply_em.txt``, ``handoff_ir_drop.txt``, ``handoff_insertion_delay.txt``,
``handoff_bist.txt`` and ``handoff_views.txt``, and ``doc/integration.rst`` takes its figures
from them. ``make handoff`` took 20 minutes (the BIST gate simulation's build 345 s of it) and
the view check 4 s. Each report equals the one that the same rules wrote from run 68's sign-off
folders, apart from the run names and the build time: the taps carry 339.8 mA of each net, the
IR drop over both levels is 0.391% on ``VDD`` and 0.893% on ``VSS``, the flat insertion delay
is 3.097 ns with 0.635 ns of skew, the BIST run through the TAP takes 4,119 cycles from idle
with fail 0 and every unit flag clear, and no signal port of the nine timing models is more
than 1 ps optimistic (the worst, ``out_data[43]`` hold at func and typ, 0.1 ps above the
netlist).

Not checked
===========

The rebuild from an empty folder is a separate run, make signoff run 70 on commit 0d30842,
whose level inputs are the release's but whose bench is the one before release 1.1's mutant
work. It passed all 19 steps in 4 h 13 min (``THREADS=7 SIGNOFF_JOBS=2``, 05:32 to 09:45,
beside the release run, the bars and the hand-off). Every stage database of both levels equals
partition run 66's and top run 67's bit for bit, and its sign-off figures and own scripts equal
the release run's. The release bars were not run on that build. The kit's extra DRC rules, density
and the hand-off GDS as a whole were not checked, and the SRAMs are black boxes in DRC and LVS.
The sign-off reads the cells with the flow platform's Liberty 0.1.3, and its margins under the
kit's 0.1.4 are the flow's and flat timing's (``margins.rst``).
