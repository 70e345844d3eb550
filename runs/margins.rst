================================
Margins of the signed-off design
================================

Make signoff run 68 passed, but three of its figures were left unexplained in its record: the
sign-off's setup margins stand well above the flow's on the same parasitics, flat setup is met by
one picosecond, and the top's worst Metal1 rail rose from 53.9% to 67.1% of its EM bound. Each was
worked from run 68's reports and from timing and database sessions on its build (partition run
66, top run 67), with nothing rebuilt. The sections below give the cause of each.

In short, the first two have one cause. The sign-off times the standard cells with the flow
platform's copy of the cell Liberty (revision 0.1.3), and the flow, the partition's timing views
and our flat timing read the kit's file (revision 0.1.4), whose pin capacitance ranges are
spread. Under the kit's library the margins are the flow's and flat timing's (+0.001 ns in the
partition, +0.102 ns at the top), not the sign-off's (+0.144 ns and +0.243 ns). The third is a pair of the top's
clock buffers that landed back to back across one rail near a via stack.

Sign-off and flow on the same parasitics
========================================

Sign-off run 68 reads setup at +0.144 ns for the partition and +0.243 ns for the top. On the
same layouts and the same extraction, the flow's final stage read +0.00 ns for partition run 66
and +0.10 ns for top run 67. We timed each level's worst setup path from both readings on the
sign-off's ``layout/final.v`` (``final.odb`` for the sign-off script) and
``parasitics/slow_1p08V_125C.spef``, in func mode at the slow corner. The sign-off's own
timing script was run again by hand with its paths pointed at our own folder and at this
checkout's constraints, which are unchanged since aa18cc8. We also built an ``sta`` session
that reads its files the way ``flow/setup.tcl`` and ``flow/final.tcl`` do, and changed its
settings one at a time towards the sign-off's. Nothing was written into run 68's folders. The
scripts, logs and reports are in ``build/h_timer``.

Cause
-----

The standard-cell Liberty accounts for all of the difference at both levels. The sign-off
reads ``sg13g2_stdcell_slow_1p08V_125C.lib`` from the flow platform
(``/opt/orfs/flow/platforms/ihp-sg13g2/lib``, revision 0.1.3). The flow reads the kit's copy
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), and so do synthesis,
the partition's timing views and flat timing. The two files have the same nominal pin
capacitances. In 0.1.3 every ``rise_capacitance_range`` and ``fall_capacitance_range`` has
equal ends. In 0.1.4, 392 of the 412 ranges are spread, with a median of 9% below and 9% above
nominal. The timer loads late paths with the upper end of the range and early paths with the
lower end. In the kit's reading every data stage drives a heavier load, the launch clock
arrives later and the capture clock earlier. CRPR takes back part of the clock share.

With the ranges collapsed to their nominal values in a scratch copy of the kit's file, the
flow's session reads the sign-off's figures to the fourth digit at both levels. The delay
tables that changed between the revisions (11 cells, among them ``nand4_1``, ``nor4_2``,
``o21ai_1`` and the ``dfrbpq`` and ``sdfrbp`` flops) make no difference on these paths. The
reverse also holds. The sign-off's own script with the kit's 0.1.4 in its library list reads
+0.000599 ns for the partition and +0.102020 ns for the top, which are the flow's figures.

Every other setting that we compared is the same in both sessions. Both source the same SDC,
so both hold 5% early and late derates on cells and nets and 0.21 ns of setup uncertainty. The
SDC written back from each session carries the same ``set_timing_derate``,
``set_clock_uncertainty`` and ``set_propagated_clock`` lines and no ``set_clock_latency``. It
differs only in the ``-reference_pin`` chosen for port delays, which follows the library, and
in the unit of ``set_load``. The sign-off script sets on-chip variation and leaves CRPR at the
timer's default, which is on in ``same_pin`` mode as in the flow's session.

Both sessions read a ``*C_UNIT 1.12 PF`` header at the slow corner. The flow scales its own
extraction to that unit, and its ``final.slow.spef`` has the same body as the sign-off's SPEF
at both levels. The unit is honoured, since reading the partition's SPEF as 1 PF in the flow's
session gives +0.1825 ns instead of +0.0006 ns. The sign-off's copies of the three SRAM Liberty
files sit under a folder named after the flow platform, but they are the kit's files byte for
byte at both levels, slow and fast, and no derate is set on the macros. At the top both
sessions read partition run 66's ``views/snp_partition.slow.lib``, and neither worst top path
goes through a partition pin.

Reports and logs
----------------

The libraries each session reads, from
``build/signoff68/snp_partition/timing/func/slow_1p08V_125C/sta.tcl`` (line 6) and
``flow/setup.tcl`` (line 23)::

    set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib

The D pin of ``sg13g2_sdfrbpq_1`` in the kit's 0.1.4. The same pin in 0.1.3 has
``rise_capacitance_range (0.00262696, 0.00262696)``::

       rise_capacitance : 0.00262696;
       rise_capacitance_range (0.00233696, 0.00284891);

The flow's final stage, ``build/p66/snp_partition/final.log`` and
``build/t67/luxor_snp/final.log``::

    worst slack max 0.00
    worst slack max 0.10

The sign-off script run again (``build/h_timer/signoff_rerun/snp_partition/sta.tsv`` and
``luxor_snp/sta.tsv``), then with the kit's library (``snp_partition_pdklib`` and
``luxor_snp_pdklib``)::

    worst   max     0.144013
    worst   max     0.243062
    worst   max     0.000599
    worst   max     0.102020

The first stages of the partition's worst path (``matrix[4][41]`` to ``largest[0]``), kit's
library then the sign-off's (``build/h_timer/flowlike/snp_partition_s0_flow.path0.rpt`` and
``snp_partition_s6_orfs013.path0.rpt``; load in pF, slew, delay, time)::

       0.0190    0.0544    0.0261    0.0261 ^ clk (in)
       0.0578    0.3076    0.5574    2.5449 v u_sequencer.matrix[4][41]_reg/Q (sg13g2_sdfrbpq_1)
       0.0699    0.3645    0.4705    3.0153 v place20105/X (sg13g2_buf_1)
       0.0167    0.0513    0.0208    7.1628 ^ clk (in)

       0.0180    0.0530    0.0247    0.0247 ^ clk (in)
       0.0538    0.2876    0.5415    2.5086 v u_sequencer.matrix[4][41]_reg/Q (sg13g2_sdfrbpq_1)
       0.0669    0.3490    0.4526    2.9612 v place20105/X (sg13g2_buf_1)
       0.0180    0.0530    0.0223    7.1643 ^ clk (in)

The clock input carries 19.0 fF on the launch side and 16.7 fF on the capture side in the
kit's reading, and 18.0 fF on both in the sign-off's. The ends of the same path, with the
sign-off's own ``setup.rpt`` matching the second::

                           0.1090    8.7921   clock reconvergence pessimism
                          -0.3567    8.4354   library setup time
                                     0.0085   slack (MET)

                           0.0890    8.7950   clock reconvergence pessimism
                          -0.3558    8.4391   library setup time
                                     0.1440   slack (MET)

Steps
-----

Each step keeps the ones above it. The first is the flow's session in ``sta`` (both corners,
the kit's libraries, SDC before SPEF, each corner's SPEF with ``-corner``). Slacks are in ns, func,
slow. The sign-off's worst paths are ``matrix[4][41]`` to ``largest[0]`` in the partition and
``u_distributor.snap_in_valid[3]`` to ``_24172_`` at the top. The flow's are ``a_g_select[3]``
to ``sum_a1[17]`` and ``u_gram_schmidt.u_cmac.b_imag[2]`` to ``qq_low[25]``. The log is
``build/h_timer/steps.log``.

.. list-table:: Setup slack by step (ns)
   :header-rows: 1

   * - Step
     - ``largest[0]``
     - ``sum_a1[17]``
     - Partition worst
     - ``_24172_``
     - ``qq_low[25]``
     - Top worst
   * - Flow's final stage, runs 66 and 67 (``reports/final.max.txt``)
     - +0.01
     - +0.00
     - +0.00
     - +0.12
     - +0.10
     - +0.10
   * - Flow's session in ``sta``
     - +0.0085
     - +0.0006
     - +0.0006
     - +0.1173
     - +0.1020
     - +0.1020
   * - Slow corner alone
     - +0.0085
     - +0.0006
     - +0.0006
     - +0.1173
     - +0.1020
     - +0.1020
   * - SPEF read before and after the SDC
     - +0.0085
     - +0.0006
     - +0.0006
     - +0.1173
     - +0.1020
     - +0.1020
   * - The sign-off's SRAM Liberty copies
     - +0.0085
     - +0.0006
     - +0.0006
     - +0.1173
     - +0.1020
     - +0.1020
   * - The sign-off's analysis settings (OCV, recovery and gating checks)
     - +0.0085
     - +0.0006
     - +0.0006
     - +0.1173
     - +0.1020
     - +0.1020
   * - Kit's 0.1.4 with pin capacitance ranges collapsed
     - +0.1440
     - +0.1681
     - +0.1440
     - +0.2431
     - +0.3512
     - +0.2431
   * - Flow platform's 0.1.3, as the sign-off
     - +0.1440
     - +0.1681
     - +0.1440
     - +0.2431
     - +0.3513
     - +0.2431
   * - Sign-off script run again (``openroad``, 0.1.3)
     - +0.1440
     - +0.1681
     - +0.1440
     - +0.2431
     - +0.3513
     - +0.2431
   * - Sign-off script with the kit's 0.1.4
     - +0.0085
     - +0.0006
     - +0.0006
     - +0.1173
     - +0.1020
     - +0.1020
   * - Sign-off run 68 (``report.json``)
     -
     -
     - +0.144
     -
     -
     - +0.243

The library's cost splits as follows (kit's 0.1.4 minus 0.1.3, ns). The top's ``qq_low[25]``
path has the longest loaded stages and loses the most.

.. list-table:: Where the library's cost falls (ns)
   :header-rows: 1

   * - Path
     - Launch clock
     - Data path
     - Capture clock
     - CRPR credit
     - Setup time
     - Slack
   * - ``largest[0]``
     - +0.0204
     - +0.1114
     - -0.0229
     - +0.0200
     - +0.0009
     - -0.1355
   * - ``sum_a1[17]``
     - +0.0204
     - +0.1370
     - -0.0229
     - +0.0141
     - +0.0013
     - -0.1675
   * - ``_24172_``
     - +0.0229
     - +0.0811
     - -0.0266
     - +0.0057
     - +0.0008
     - -0.1258
   * - ``qq_low[25]``
     - +0.0248
     - +0.2465
     - -0.0270
     - +0.0214
     - -0.0276
     - -0.2493

For scale, two settings that the sessions share would move the partition far more if they
differed. Reading its SPEF at 1 PF instead of 1.12 PF gives +0.1825 ns, and CRPR off gives
-0.1343 ns (both in the flow's session).

Which reading the margins rest on
---------------------------------

The judged margins are the sign-off's. SIGNOFF PASS and the README's +0.144 ns and +0.243 ns
rest on the flow platform's 0.1.3 with single pin capacitances. The flow repaired both levels
against the kit's 0.1.4, and flat timing reads the kit's file too (+0.001 ns in
``build/checks68/flat/flat_timing.func.slow.log``). Under the kit's library the partition keeps
+0.0006 ns and the top +0.102 ns, so the gap between the readings is not a margin that the
design holds under the project's own library. We made no change, because the sign-off's
library is not the project's to set and the kit's is the one the project reads everywhere
else.

Hold moves the same way. The partition's sign-off reads hold in shift mode at the fast corner
at +0.0187 ns, at the port path from ``bist_enable`` to ``bist_enable_pin_reg/D``. The same
script with the kit's fast library reads -0.0110 ns there, and that is the only failing
endpoint (``build/h_timer/signoff_rerun/snp_partition_shift_fast_pdk/sta.tsv``). The path is
timed against the partition's own port budget (zero minimum input delay at the mean clock
arrival). Flat timing, where the top's BIST controller drives the port, reads hold met
(+0.032 ns at fast).

Not checked
-----------

We compared setup in func at slow only, on the two worst paths of each reading at each level,
plus the one hold reading above. The mbist mode, the typical corner, hold elsewhere and the
partition's port paths were not compared. We did not time the top against a partition view
written with 0.1.3, nor flat timing with 0.1.3. The ``sta`` sessions read ``final.v``, and the
sign-off script reads ``final.odb``. The two gave the same figures to the fourth digit, so we
did not look further at the netlist difference. The sign-off's SDC path pointed at a worktree
that no longer exists, so the reruns read this checkout's constraints, which are the same as at
aa18cc8.


Flat setup of +0.001 ns
=======================

In ``make signoff`` run 68, flat timing met setup in func at slow by +0.001 ns. The worst path
runs from ``u_sequencer.a_g_select[3]_reg`` to ``u_sequencer.u_complex_mac.sum_a1[17]_reg`` in
each of the four partition copies. The partition's own sign-off in the same run reads that path
at +0.168 ns and its worst path (``largest[0]``) at +0.144 ns. We timed the path again with
``sta`` on run 68's sign-off folders, without writing into them. One run set up the partition
alone like its sign-off (``layout/final.v``, ``parasitics/slow_1p08V_125C.spef``, the func SDC
with the tree built, clocks propagated, on-chip variation). Another set up the flat design
exactly as ``scripts/flat_design.tcl`` does. Each was run with both of the standard-cell
libraries that the runs read. The scripts and logs are in ``build/h_flat``.

Cause
-----

The whole difference comes from the standard-cell Liberty, not from the clock that the top
delivers. The sign-off reads the flow platform's copy of ``sg13g2_stdcell_slow_1p08V_125C.lib``
(revision 0.1.3), whose pin capacitance ranges have equal ends. Flat timing reads the kit's
file (revision 0.1.4), as do synthesis and the layout flow, and there 392 of the 412 ranges are
spread. For example, the A pin of ``sg13g2_buf_16`` rises at 16.24 fF in both files, but its
range is 14.95 to 17.28 fF in 0.1.4. The timer loads late paths with the upper end and early
paths with the lower end. Every load on the data path gets heavier, so the path's 32 cell stages take
0.137 ns more. The capture side of the partition's tree is timed early and gets faster, which
costs another 0.029 ns after CRPR. We took the ranges out of a scratch copy of the kit's file,
and the partition alone then read +0.1681 ns on this path and +0.1440 ns worst again. The
differences between the two revisions' delay tables do not matter here.

The top's clock costs this path nothing. At ``u_partition0``'s clock pin the top delivers
0.945 ns late and 0.842 ns early, with 0.032 ns of slew. The partition's constraints give no
latency there, and the pin is driven by ``sg13g2_buf_4`` with 0.053 ns of slew. Everything from
the top's clock root down to ``clkbuf_0_clk_trunk_root_net_regs`` inside the partition is common
to launch and capture, so CRPR credits it in full. The top's clock adds 0.905 ns to the launch
arrival, 0.810 ns to the capture arrival and 0.095 ns to the CRPR credit, which leaves the slack
unchanged at the fourth digit. Both levels use the same 5% early and late derates on cells and
nets.

.. list-table:: The path by reading (func, slow)
   :header-rows: 1

   * - Reading
     - Cell library
     - ``sum_a1[17]`` slack (ns)
     - Worst setup (ns)
   * - Partition sign-off, run 68 (``timing/func/slow_1p08V_125C/setup.rpt``)
     - 0.1.3
     - +0.1681
     - +0.1440
   * - Partition alone, set up like its sign-off
     - 0.1.3
     - +0.1681
     - +0.1440
   * - Partition alone
     - 0.1.4
     - +0.0006
     - +0.0006
   * - Partition alone, 0.1.4 without pin capacitance ranges
     - 0.1.4, ranges removed
     - +0.1681
     - +0.1440
   * - Partition alone, with the top's latency and slew at ``clk``
     - 0.1.4
     - +0.0006
     - +0.0006
   * - Flat, ``flat_design.tcl``
     - 0.1.3
     - +0.1681 in each copy
     - +0.1440
   * - Flat, ``flat_design.tcl`` as in run 68
     - 0.1.4
     - +0.0006 in each copy
     - +0.0006
   * - Flat timing, run 68 (``build/checks68/flat/flat_timing.func.slow.log``)
     - 0.1.4
     - +0.001
     - +0.001

Reports
-------

The full paths are in ``build/h_flat/partition.orfs.log`` (the partition as its sign-off reads
it) and ``build/h_flat/flat.pdk.log`` (flat as in run 68, every copy). Both were written with
``report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins}
-digits 4``. The partition run gives the same figures as the sign-off's own ``setup.rpt``.
Clock at the partition's clock pin, launch and capture, partition reading, then flat::

                 0.0531    0.0000    0.0247 ^ clk_trunk_entry/A (sg13g2_buf_16)
                 0.0531    0.0000    7.1643 ^ clk_trunk_entry/A (sg13g2_buf_16)

                 0.0318    0.0026    0.9447 ^ u_partition0/clk_trunk_entry/A (sg13g2_buf_16)
                 0.0308    0.0021    7.9840 ^ u_partition0/clk_trunk_entry/A (sg13g2_buf_16)

The same data stages, partition reading then flat. The load and the slew both rise with the
library::

       0.0940    0.2516    0.3111    3.2121 v place20432/X (sg13g2_buf_2)
       0.0180    0.4351    0.4965    3.7254 ^ cell_15980/Y (sg13g2_a221oi_1)
       0.0243    0.4949    0.6153    4.3425 v cell_15984/Y (sg13g2_nand4_1)

       0.0966    0.2583    0.3166    4.1470 v u_partition0/place20432/X (sg13g2_buf_2)
       0.0183    0.4413    0.5039    4.6683 ^ u_partition0/cell_15980/Y (sg13g2_a221oi_1)
       0.0245    0.4981    0.6196    5.2897 v u_partition0/cell_15984/Y (sg13g2_nand4_1)

The ends of both paths::

                           0.0541    8.7547   clock reconvergence pessimism
                          -0.3502    8.4045   library setup time
                                     0.1681   slack (MET)

                           0.1630    9.6505   clock reconvergence pessimism
                          -0.3515    9.2991   library setup time
                                     0.0006   slack (MET)

The top delivers 0.925 to 0.945 ns late at the four partition pins, with 0.031 to 0.032 ns of
slew. Every copy reads +0.0006 ns on this path, with CRPR between 0.160 and 0.163 ns.

Components
----------

The table splits the difference into components. Arrivals are in ns from the clock edge, and
the partition pin is the input of ``clk_trunk_entry``. The library column is the partition alone
with 0.1.4 minus the partition alone with 0.1.3. The top's clock column is flat with 0.1.4 minus
the partition alone with 0.1.4.

.. list-table:: ``a_g_select[3]`` to ``sum_a1[17]``, func, slow
   :header-rows: 1

   * - Component
     - Partition sign-off (0.1.3)
     - Flat, run 68 (0.1.4)
     - Difference
     - Library
     - Top's clock
   * - Launch clock at the partition pin (late)
     - 0.0247
     - 0.9447
     - +0.9200
     - +0.0014
     - +0.9186
   * - Partition tree to the launch register
     - 1.9739
     - 1.9789
     - +0.0050
     - +0.0190
     - -0.0140
   * - Capture clock at the partition pin (early)
     - 0.0223
     - 0.8420
     - +0.8197
     - -0.0015
     - +0.8212
   * - Partition tree to the capture register
     - 1.7463
     - 1.7135
     - -0.0328
     - -0.0214
     - -0.0114
   * - Slew at the partition pin, launch
     - 0.0531
     - 0.0318
     - -0.0213
     - +0.0013
     - -0.0226
   * - CRPR credit
     - 0.0541
     - 0.1630
     - +0.1089
     - +0.0141
     - +0.0948
   * - Clock cost (launch minus capture minus CRPR)
     - 0.1759
     - 0.2051
     - +0.0292
     - +0.0292
     - 0.0000
   * - Data path cell delays (clock to Q included)
     - 6.1547
     - 6.2892
     - +0.1345
     - +0.1345
     - 0.0000
   * - Data path wire delays
     - 0.0832
     - 0.0856
     - +0.0024
     - +0.0024
     - 0.0000
   * - Library setup time
     - 0.3502
     - 0.3515
     - +0.0013
     - +0.0013
     - 0.0000
   * - Clock uncertainty
     - 0.2100
     - 0.2100
     - 0.0000
     - 0.0000
     - 0.0000
   * - Slack
     - +0.1681
     - +0.0006
     - -0.1675
     - -0.1675
     - 0.0000

The data path takes 0.137 ns and the clock 0.029 ns of the 0.1675 ns, and the setup time takes
the last 0.001 ns.

Smallest change
---------------

No change on the clock side gives the flat path the block's margin. We entered the top's latency
and slew as the partition's own constraints (``set_clock_latency -source``, -late 0.9447 and
-early 0.8420, and ``set_input_transition`` 0.0318 and 0.0308 on ``clk`` in place of the
driving cell). The path stayed at +0.0006 ns with the kit's library, with CRPR at 0.1634 ns. A
derate difference does not exist to remove. The one change that gives the flat path +0.1681 ns
is the same cell library on both sides. With 0.1.3 read in ``flat_design.tcl``, flat reads this
path at +0.1681 ns in each copy and the worst path at +0.1440 ns, the sign-off's figures to the
fourth digit.

We do not propose that change. The kit's 0.1.4 is the library that the project reads everywhere
else, and the sign-off's library is not ours to set. The flat +0.001 ns is the figure that
matches the flow (which read +0.001 ns at the end of partition run 66) and the kit. The
sign-off's +0.144 ns for the partition rests on single pin capacitances. A partition margin of
+0.168 ns on this path under the kit's library needs the data path about 0.167 ns shorter. The
README's note that the sign-off reads both levels better, which was not looked into, has this
cause at the partition.

The partition's budget at its clock port
----------------------------------------

``constraints/snp_partition.func.sdc`` sets no clock latency or transition on ``clk``. The port
gets ``sg13g2_buf_4`` as its driver (0.053 ns of slew at slow) and zero source latency. The top
delivers 0.925 to 0.945 ns late and 0.826 to 0.842 ns early, with 0.030 to 0.032 ns of slew. The
budgeted slew is therefore pessimistic by about 0.02 ns, and the latency is not budgeted at all.
Neither affects a path between two registers of one partition, because the whole stretch is
common to launch and capture. The latency does move the partition's port paths against the
top's registers. Those are timed at the top through the partition's timing views and in flat
timing, and they were not part of this check.

Not checked
-----------

We timed only this path and the worst setup, in func at slow. Hold, the fast and typical
corners, the shift and mbist modes, the port paths across the partition boundary and the top's
own sign-off figure (+0.243 ns against the flow's +0.10 ns) were not compared between the two
libraries. The partition runs read ``final.v`` rather than the sign-off's ``final.odb``. They
gave the sign-off's ``setup.rpt`` figures to the fourth digit, so we did not run ``openroad``.
Run 68's flat log prints three digits. Its +0.001 ns is the +0.0006 ns read here.


Top Metal1 rail at 67.1% of the EM bound
========================================

In make signoff run 68 our supply EM check read the top's worst Metal1 piece at 67.1% of its
bound. It is a 0.44 um ``VDD`` rail at x 2,424 um, y 1,134 um, in the Gram-Schmidt CMAC area
east of the spine centre. Run 64 read 53.9% as the top's worst, on a ``VSS`` rail three rows
lower (x 2,450 um, y 1,122.66 um). Both figures come from the same two cells.

Cause
-----

The rail section runs between the ``VDD`` via stacks at x 2,416.87 to 2,422.49 um and 2,480.23
to 2,485.85 um (strap pitch 63.36 um). Two ``sg13g2_buf_16`` of the main clock tree sit back to
back across it, ``clkbuf_5_18_0_clk_trunk_root_net`` in the row below (R0) and
``clkbuf_5_19_0_clk_trunk_root_net`` in the row above (MX). Both span x 2,429.28 to 2,441.28 um
and both draw their supply from this one rail. They are siblings below
``clkbuf_3_4_2_clk_trunk_root_net``, and each drives 7 or 8 ``sg13g2_buf_16`` inputs over about
700 um of wire. The power analysis gives them 77.1 and 71.6 uW, which is 155 uA at 1.25 times.
The other 19 cells of the section draw 13 uW together.

The script takes each resistor's current straight from the solver's current file, scales it by
1.25 and divides it by 0.7 x 0.6 x 1 mA/um (Metal1) times the width of the widest shape holding
both ends. Here that width is the 0.44 um rail, so the bound is 0.185 mA. It does not spread
the current over the rail. A piece carries whatever share of its cells' current comes in from
that side. The west stack is 6.8 um from the pair and the east one 39 um, so the rail from
the west stack to the pair carries 0.1239 mA and the rail from the east carries 0.0315 mA. Their
sum, 0.1554 mA, is the pair's current. Eighty percent of it flows on a plain 0.44 um stretch,
which gives 67.1%.

In run 64 the same pair also sat back to back in adjacent rows, x 2,438.40 to 2,450.40 um, but
across the ``VSS`` rail at y 1,122.66 um. Its east end lay over that rail's via stack (x 2,448.55
to 2,454.17 um), so the current went up through the cuts beside the pins, and the worst piece
(inside the stack) carried 0.0997 mA, 53.9%. The pair's power rose only 5% between the runs
(141.9 to 148.8 uW, with 1,443 um of output wire against 1,192 um). More current accounts for about
3 of the 13 points. The rest comes from where the pair landed relative to the via stacks.

None of the three flow changes between the runs moved the pair:

* The sizing stage moved no buffer in top run 67 (``resize: 0 buffers moved``), and its buffer
  moves leave out cells named ``clk*``.
* The region feed's swap to ``sg13g2_buf_16`` took three loads at x 537 to 567 um, 1,860 um
  away, in the first ECO round. The pair's place was fixed well before that.
* The 32 trunk keep-outs lie round eight trunk buffers. The nearest is at x 2,826.72 um, about
  400 um from the pair.

The pair has the same coordinates in every database of top run 67 from the clock-tree stage
(``5_1_cts_tree``) to ``final``, and so does top run 63's pair. The tree builder put them there,
and the legalization at the end of ``flow/cts.tcl`` stacked the two siblings in adjacent rows.
They moved because the placement under them changed. Top runs 63 and 67 have byte-identical
synthesis and floorplan databases and identical grid databases (``3_pdn``, all 27,550 instances
in place). After ``4_place``, though, only 258 of 35,774 common instances are in the same place.
The one input of the placement stage that changed is the partition's Liberty views (partition
run 66 in place of run 62), which timing-driven global placement reads. We have not rebuilt the
placement to confirm that.

Where a stacked pair lands against the grid is therefore a matter of chance. Had this pair
landed with its west end at a stack's edge, nearly all of its 155 uA would come from one side,
which is about 84% of the bound (an estimate from run 68's power, not a run). Most of the next
sites in run 68's current file are also clock ``sg13g2_buf_16`` that share a rail:

* ``clkbuf_5_16_0`` and ``clkbuf_5_17_0`` stacked over the ``VSS`` rail at y 1,122.66 um, 2 um
  west of a stack (57.1%).
* ``clk_trunk_spine`` and ``clkbuf_1_0_2`` side by side in the row at y 1,251.18 um, worst on
  its ``VDD`` rail at y 1,254.96 um (55.0%).
* ``clkbuf_4_2__f`` and ``clkbuf_4_3__f`` of the channel region in one row, on either side of
  the stack at x 326 um, y 1,224.72 um (48.2%).
* ``clkbuf_4_12__f`` and ``clkbuf_4_13__f`` of the channel region stacked at y 1,277.64 um
  (47.6%).
* ``clkbuf_6_33__f`` and ``clkbuf_6_35__f`` stacked at y 1,103.76 um (43.8%).

The second of these follows from the keep-out change. ``clk_trunk_spine`` is now fixed in the
spine row (R0 at y 1,251.18 um), where run 63 had legalized it one row lower. ``clkbuf_1_0_2``
sits at the keep-out's east edge (x 1,897.92 um) in the same row. The same place read about 30%
in run 64.

Fix
---

We would change the clock-tree stage so that no two strong clock buffers share a rail. After
the tree builder's legalization in ``flow/cts.tcl``, each ``sg13g2_buf_16`` (and
``sg13g2_buf_8``) of the trees would be checked for another one in the next row that overlaps it
in x. If one is found, the upper buffer moves one row further up, which leaves one row between
the two so that their rails differ. Legalization then runs again with every other cell locked,
the same way the sizing stage handles its moved cells. The move is one row, 3.78 um.
Side-by-side buffers in one row, like the spine pair, would take the same move.

On run 68's currents each rail would then carry one buffer. ``clkbuf_5_18_0`` alone is 80 uA at
1.25 times, or about 35% of the bound with 80% of it from the west stack. With stacked pairs
alone removed, the top's worst Metal1 piece would be the spine pair at about 55%. With the
spine pair also separated, it would be two channel-region buffers on either side of the stack
at x 326 um, at 48.2%. These estimates assume the rest of the placement stays as in top run 67.
A rebuilt tree lands elsewhere, so the figure needs its own top build and sign-off run. A
closer strap pitch would also lower the figure, but it takes Metal2 to Metal5 tracks from a
top whose global route already reports overflow (128 in top run 67), so we would not take that
path.

Lines from the runs
-------------------

From ``build/checks68/luxor_snp-em-check.log`` and ``build/checks64/luxor_snp-em-check.log``::

   pass  Metal1           67.1%       0.1239    0.44 um  VDD wire at (2424.41, 1134)
   pass  Metal1           53.9%      0.09969    0.44 um  VSS wire at (2449.88, 1122.66)

From the solver's current files, ``build/signoff68/luxor_snp/ir/VDD.current.csv`` (lines 179367
and 180740) and ``build/signoff64/luxor_snp/ir/VSS.current.csv`` (line 170551), in amperes at
the workload's power::

   Metal1,2424.4100,1134.0000,Metal1,2424.6700,1134.0000,9.913e-05
   Metal1,2440.7600,1134.0000,Metal1,2441.0200,1134.0000,2.507e-05
   Metal1,2449.8800,1122.6600,Metal1,2450.1400,1122.6600,7.975e-05

From ``build/signoff68/luxor_snp/power/instances.tsv`` (internal, switching, leakage and total
power in watts, rounded here)::

   clkbuf_5_18_0_clk_trunk_root_net  sg13g2_buf_16  2.1257e-5  5.5875e-5  1.385e-9  7.7134e-5
   clkbuf_5_19_0_clk_trunk_root_net  sg13g2_buf_16  2.1127e-5  5.0497e-5  1.385e-9  7.1626e-5

From top run 67's logs (``build/t67/luxor_snp``, ``5_1_cts_tree.log``, ``7_eco.log``,
``7_resize.log``)::

   cts: 32 keep-outs round 8 trunk buffers
   eco: 3 loads of clk_trunk_regions_net now sg13g2_buf_16
   resize: 0 buffers moved

The cell placements, wires and loads were read with ``odb`` in ``openroad -python`` from each
sign-off run's ``layout/final.odb`` and from the stage databases of ``build/t63`` and
``build/t67``, read-only.

Before and after
----------------

Currents are at 1.25 times the workload's power. The bound for a 0.44 um Metal1 rail is
0.185 mA.

.. list-table::
   :header-rows: 1

   * - Place
     - Run 64 (top run 63)
     - Run 68 (top run 67)
   * - ``VDD`` rail y 1,134 um, west stack to x 2,430 um
     - 0.0435 mA, 23.5%. ``clkbuf_leaf_227`` (30.9 uW, above) and ``clkbuf_5_17_0`` (32.1 uW,
       below) staggered at x 2,430 to 2,452 um
     - 0.1239 mA, 67.1% (the top's worst). ``clkbuf_5_18_0`` (77.1 uW, below) and
       ``clkbuf_5_19_0`` (71.6 uW, above) back to back at x 2,429 to 2,441 um
   * - ``VSS`` rail y 1,122.66 um, x 2,446 to 2,450 um
     - 0.0997 mA, 53.9% (the top's worst). ``clkbuf_5_18_0`` (67.0 uW) and ``clkbuf_5_19_0``
       (74.9 uW) back to back at x 2,438 to 2,450 um, over the stack
     - 0.1055 mA, 57.1%. ``clkbuf_5_16_0`` (64.1 uW) and ``clkbuf_5_17_0`` (67.9 uW) back to
       back at x 2,433 to 2,447 um, 2 um west of the stack, and ``clkbuf_leaf_218`` (29.4 uW)
   * - The pair ``clkbuf_5_18_0`` and ``clkbuf_5_19_0``
     - 141.9 uW, 147.8 uA. 7 and 8 ``sg13g2_buf_16`` loads on 572 and 620 um of wire
     - 148.8 uW, 155.0 uA. 8 and 7 ``sg13g2_buf_16`` loads on 766 and 677 um of wire
   * - The rail section's cells (without fillers)
     - 19 cells, 70.4 uW
     - 21 cells, 162.2 uW

Not checked
-----------

* We did not rebuild anything, so the fix and its figure of about 55% are estimates from run
  68's current file.
* We did not prove that the partition's new Liberty views alone changed the top's global
  placement. They are the one changed input we found, but we did not run the placement again.
* The solver's file shows no current on some short rail pieces between cell pin nodes (for
  example x 2,425.21 to 2,426.49 um at y 1,134 um), so its currents do not add up node by node
  there. We took the west and east shares from the pieces next to the pair. Their sum matches
  the pair's power to within 0.5 uA, but we did not work out how the solver joins the cells'
  pins to the rail.
* We looked only at Metal1. The top's other layers, and the partition, were not looked at.
