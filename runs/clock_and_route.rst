=======================
Clock tree and routing
=======================

Runs 18 and 20 were the first to go past placement, through the clock-tree stages
(``flow/cts.tcl``, ``flow/cts_repair.tcl``) into global routing (``flow/route.tcl``).
Both were stopped in global routing. Runs 21 and 23 repeat the partition with the fixes below.

Clock tree
==========

The trunks and the tree came out as designed at both levels. In the partition (run 18) the
trunk runs from the pin at x = 867.36 um to ``clk_trunk_root`` at the registers' mean height
(392.5 um), and the tree builder hangs 3,812 registers below it::

    cts: u_basis0.u_macro clocked from clknet_3_2_1_clk_trunk_root_regs, above clkbuf_leaf_140_clk_trunk_root_regs
    cts: gated branches to 1.799 ns, 0.109 ns a stage, 47 buffers

The first tree of the session clocked the memories beside their read-data registers. Their
0.37 ns input hold at the fast corner then took 1,296 hold buffers, and the setup of the
MAC fell from -0.29 ns to -0.84 ns. Taken four levels higher, about 0.45 ns early at the slow
corner, the memories needed 428 hold buffers and setup stayed at -0.51 ns.

Repair after the tree strung 704 rebuffer cells in chains (one chain of 40 ``buf_1`` on the
path ``u_complex_mac.start4 -> acc_imag``, -1.55 ns). The chain removal of the placement stage
now runs after every setup repair (``flow/repair.tcl``).

.. list-table::
   :header-rows: 1

   * - Run, level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - 18, partition
     - placement
     - -0.40
     - -47.6
     - n/a
   * - 18, partition
     - clock tree and repair
     - -0.51
     - -49.8
     - 0.03
   * - 20, top
     - placement
     - -0.86
     - -3.2
     - n/a
   * - 20, top
     - clock tree and repair
     - -0.73
     - -10.4
     - 0.03

Run 20 read partition views written from a clock-tree database, so that the view arcs hold
the partition's own insertion delay (clock-to-output of ``snap_out_valid`` 3.15 ns). Its worst
paths are the Gram-Schmidt products (``u_cmac.b_imag -> qq_low``, -0.73 ns) and two scan
outputs of the partitions.

Global routing
==============

Run 18 left 62 overflows after 50 congestion rounds, most on Metal4 in the 8 um gap between
the two northern memories of the partition::

    Metal2          108180         61631           56.97%             0 /  1 / 18
    Metal4          268294         62105           23.15%             0 /  1 / 32
    Total           964514        375888           38.97%             2 /  2 / 62
    worst slack max -2.05
    tns max -421.34

Antenna repair found 77 violations in its first round and 45 in its second, and each round
rerouted through the congestion rounds again. The run was stopped after 70 minutes in the
second round. Run 20 at the top did not finish its congestion rounds, and the router dropped
the trunk rule on ``clk_trunk_spine`` to relieve congestion (GRT-0273).

The common cause was found in the router's own lines::

    [WARNING GRT-0281] Net scan_en has a large fanout of 3613 terminals.

The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis, which keeps
``repair_design`` off their nets, so ``scan_en`` reached 4,309 pins in the partition and 3,613
at the top with no buffer. The placement stage now lifts the case analysis for its design
repair. Run 19 (placement only, commit 15378ae) has 9 pins on its largest signal net and
places at -0.23 ns, TNS -5.6 ns. Global routing now stops after 20 congestion rounds and two
antenna rounds.

Run 21 (commit 15378ae, the pipelined partition with the test-control trees) came through
the clock tree at -0.54 ns, TNS -24.6 ns, with hold at +0.05 ns at the fast corner. Its
global routing stopped after the 20 congestion rounds with far more overflow than run 18
after 50::

    Metal2          108180         65517           60.56%             1 /  3 / 479
    Metal3          218631        142099           64.99%             8 /  1 / 455
    Metal4          268294         74488           27.76%             1 /  4 / 1056
    Total           964514        400465           41.52%            16 /  8 / 2085

Three quarters of the congested tiles lie in the band y = 500 to 800 um, x = 0 to 800 um:
the 140 um channel between the two basis memories, whose pin rows face each other across it
and which holds the read registers and the MAC. The fewer rounds explain part of the
difference; the channel itself is the place to widen or to keep for the read registers
alone. Detailed routing has not been reached.

Run 22 placed the top on commit 15378ae with the views of run 19's placement: WNS -0.27 ns,
TNS -1.4 ns, worst ``u_cmac.qq -> sum_real`` and the scan outputs of two partitions.

Run 23 widened that channel from 140 to 180 um and put a soft placement blockage over its
middle 100 um, so that the global placer leaves the read registers along both pin rows and
the channel to the wires. Global routing then finished with no overflow in its first pass::

    Metal2          107712         65518           60.83%             0 /  0 /  0
    Metal4          267458         71453           26.72%             0 /  0 /  0
    Total           962912        398948           41.43%             0 /  0 /  0

Timing moved the other way: -0.78 ns at placement and -0.92 ns after the tree (against -0.23
and -0.54 ns in runs 19 and 21), all on the MAC's second and third stages
(``u_complex_mac.first_low2 -> imag3``). Global routing's estimate reads -2.00 ns, TNS
-418 ns; from runs 18 and 21 that estimate is 1.5 to 2.6 ns below the tree's, so it is not
yet a figure to close on. Antenna repair took two rounds (75, 42, then 1 violation). Detailed
routing then stopped at once on a deprecated option::

    [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes its layers from ``set_routing_layers`` and was started again. Detailed
routing then ran clean in 16 minutes on 8 threads, the router's violations falling from 11,671
in the first pass to none in the seventh::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 2900046 um.
    Total number of vias = 322161.
    [INFO ANT-0002] Found 7 net violations.

Seven nets still break the antenna rule after routing; they are for the ECO stage, which has
not been run. Neither has the kit's DRC deck.

Not yet checked: the slack after extraction (a first session with both corners loaded read
+0.85 ns of setup slack, which is not credible against -0.92 ns after the tree and is not
used), the kit's DRC deck, the trunk rule on the routed wires, the ECO stage and the GDS.

Runs 24 to 27
=============

Run 23's routed database, extracted with both corners loaded, showed that the extractor had
annotated one corner only. Read back for each corner, it gave -4.06 ns of setup and -0.33 ns
of hold: single-strength inverters in the swap port drove 700 um nets of 0.39 to 0.43 pF,
which repair had left at the library's 2.5 ns slew limit. The flow now repairs to 0.6 ns
(commit 6427bdb), names trunk nets apart from their buffers (the SPEF reader took
``clk_trunk_root:8`` for a pin, STA-1652), and its ECO stage reroutes every net from new
guides: with the old wires kept the router read back off-grid jogs as non-orthogonal
segments (DRT-1010) and had 340,000 violations after its first pass.

Run 24 (partition, commit 6427bdb flow, 180 um basis channel), from ``make``:

* placement -0.44 ns, TNS -5.6 ns; clock tree -0.53 ns, TNS -4.5 ns, hold +0.05 ns
* global route with no overflow (estimate -2.75 ns); detailed route 0 violations, 6 antenna nets
* ECO: -2.96 ns extracted, -1.09 ns after repair_design, -0.72 ns after repair_timing
  (resizing only, "makeBufferedNet failed"), 541 hold buffers; after the full reroute
  -1.26 ns, TNS -22.2 ns, hold -0.05 ns, 0 router violations, 4 antenna nets
* GDS written; views written one corner per session
* scan flush on the final netlist: 4 chains of 1,089 flops shifted, chain rules met
  (``scripts/scan_flush.sh``)
* whole ``signoff run`` (``-D build=build/p24``): SIGNOFF FAIL, 21 checks passed, failed rtl,
  routing, antenna, drc, slack, clocks, electrical, record; LVS passes (11 of 11), IR passes,
  power 70.5 mW; excerpt in ``signoff_snp_partition_run24.txt``, rows in ``signoff/pending``

The routing and DRC failures are minimum-area markers (8,339 on Metal2 at the router's check,
39,583 M2.d in the deck): the ECO stage saved its database after extraction, which drops the
router's patches. The stage now saves first and adds post-route antenna rounds; that version
has not been rerun. Run 25 was a second ECO round on run 24 (-0.79 ns, TNS -7.3 ns, hold
+0.01 ns, by the router's own count) made with the old save order, so it is not used.

Run 26 (top, partition views of run 24, RTL 8c44d9d) first showed the top's global route at
166,028 overflows with the 87-row spine (run 25's attempt, 61% of the rows filled). With 117
rows and Metal2/Metal3 adjustments of 0.55/0.4 it placed at -0.25 ns after the tree (TNS
-0.71 ns) and routed globally with 28,882 overflows, concentrated under the Gram-Schmidt
memories, whose pins faced the 90 um band below them; routes spilled over the south
partitions. Run 27 mirrors the memories so that their pins face the wider band above; it
placed at -0.36 ns, TNS -3.5 ns, and was stopped there at the end of the session. The top has
no routed database, GDS or sign-off run yet.
