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

Runs 28 to 33
=============

Run 24's sign-off run was read for causes before anything was rerun:

* The basis memory's outputs drove up to 499 fF against the memory's own 64 fF limit. The
  second basis memory is mirrored so that its pins face the channel, but the timing-driven
  placer had put its read-data registers on the far side of the memory, up to 420 um from
  their pins (``A_DOUT[32]`` at x 425 um, its register at x 419 um below the memory), so each
  net ran round the memory. The flow now places each register that is the only load of a
  memory output in the rows just outside the pin edge, nearest its pin, and holds it there
  through global placement (``flow/read_registers.tcl``, both levels).
* The rtl check's 13 unmatched registers (``lead2``, ``value2[29:35]`` of the reciprocal)
  come from ``beta1[15]``: the sequencer always passes a beta of at least 2^15, so the register
  is constant after its first load and synthesis removed it, while the RTL's register may
  power up at 0, which changes the sum's upper bits. The reciprocal now takes beta's low 15
  bits and adds the top bit as a constant; the partition's bench and mutants pass on it.
* Recovery missed by 0.35 ns on ``rst_n``, whose tree began with four hold buffers and went on
  through single-strength fanout buffers; the outside budget of ``rst_n`` is now 2.0 ns (was
  2.5 ns), and the ECO stage's hold margin 0.06 ns (was 0.03 ns), since three memory inputs
  missed hold by 0.033 ns at sign-off with the flow's margin met.
* The port-skew failure (``sequencer_basis0_write_reg`` clocked at 2.844 ns against a mean of
  1.875 ns) is a clock net into the basis channel: ``clkbuf_7_46_0`` sits south of the second
  basis memory and drives leaf buffers in the channel, which is closed at its west end, so the
  routed net runs round the memory (0.54 pF) and its leaf buffers are 1.0 ns late. Not yet
  mended: the channel's registers need a tree branch of their own from the channel's mouth.

Run 28 (partition) is run 24's routed database through the ECO stage as now written (save
before extraction, post-route antenna rounds). After one round: -1.26 ns, TNS -21.8 ns, hold
-0.05 ns, no router violation, no antenna violation. Sign-off's routing and antenna checks on
it (``--only routing,antenna,drc``) found nothing under the minimum-area and antenna rows of
run 24, so the lost-patch fault is mended. Its second round's detailed route fell to 95
violations after eleven guide-tile iterations and was stopped.

Run 30 (partition, reciprocal change, read registers held at the pins, ``rst_n`` budget 2.0
ns), from ``make``:

* placement -0.67 ns, TNS -41.1 ns; clock tree -0.57 ns, TNS -33.6 ns, hold +0.05 ns, 58%
  utilization
* global route with no overflow (estimate -2.16 ns); detailed route 2.97 m of wire, 7 antenna
  nets
* first ECO round: -3.04 ns extracted; after repair and the full reroute -0.95 ns, TNS -38.8
  ns, hold -0.13 ns, no router or antenna violation
* the worst placed paths are now a ripple of about 40 two-input gates from
  ``real_partial[48]`` into ``normalize_real``: the mapping, not the wires, sets the partition's
  setup, and it is for the RTL or the mapping to mend
* final, GDS and views were made from the first ECO round (run 30, first round); the second
  round's detailed route was still at 316 violations after its ninth iteration when sign-off
  had to start

The scan flush on run 30's final netlist passes: 4 chains of 1,089 flops.

Top runs 31 to 33 (synthesis of run 27, partition views of run 24) try the Gram-Schmidt
memories' arrangement and the placement density, judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Memories
     - Placement WNS / TNS (ns)
     - Clock tree WNS / TNS, hold (ns)
     - Global route estimate WNS / TNS (ns)
     - Overflow
   * - 27
     - side by side, 30 rows up, mirrored
     - -0.36 / -3.5
     - -0.71 / -12.0, -0.11
     - -12.71 / -805.6
     - 4,207
   * - 31
     - stacked in the middle, pins facing across a 24-row channel
     - -0.03 / -0.06
     - -0.01 / -0.02, +0.05
     - -0.93 / -144.1
     - 6,185
   * - 32
     - side by side in the middle of the spine's height, 240 um apart
     - -0.16 / -0.57
     - -0.23 / -1.26, +0.05
     - -6.19 / -530.4
     - not printed
   * - 33
     - as 31, placement density 0.50
     - -0.03 / -0.10
     - -0.11 / -0.30, +0.05
     - -0.96 / -155.2
     - 6,096

Run 27's -12.7 ns came from two nets of 0.43 and 0.49 pF that global routing had detoured
round the memories (140 um apart, 2.8 mm of wire), and from a clock launched 4.8 ns late. The
stacked memories keep the estimate within a nanosecond, so they are now the floorplan. Of run
31's 6,185 overflows, 5,020 are in global-route cells with a capacity of 0 to 2 tracks: over
the two memories (y 1,092 to 1,157 and 1,247 to 1,312 um), which only TopMetal1 crosses from
north to south, and just inside the south partitions' edge near their pins. A lower density
(run 33) changes nothing, so the overflow is not the cells' crowding. The router dropped the
trunk rule on ``clk`` and ``clk_trunk_spine_net`` again.

Run 31's route stage then spent 50 minutes in the global router's antenna repair, 25
incremental reroutes of about two minutes each in the overflowed cells, and was stopped. At the
top the route stage now leaves antennas to the ECO stage's post-route rounds, and run 31's
route was started again.

Whole sign-off run of run 30's first ECO round (``signoff run signoff/snp_partition.toml -D
build=build/p30e1 -j 4 --record``, commit 44a7d2c, 56 minutes on 4 jobs; excerpt in
``signoff_snp_partition_run30.txt``): SIGNOFF FAIL, 25 checks passed. DRC passes with no
marker, and routing, antenna, LVS, IR (0.13%), rtl (the reciprocal change), crossings,
equivalence, gate simulation, bench, coverage (98.1% lines, 96.0% branches), mutants (28 of 30,
control 15 of 20) and power (70.5 mW) pass. The clock checks pass in their items (port skew
0.25 ns, clock slew 48 ps), and recovery is met; those checks failed only on run 24's pending
rows, which are now removed. What fails:

* setup -1.41 ns in func and mbist (88 endpoints), from ``sequencer_basis1_enable_reg`` into
  the second basis memory's ``A_DIN[14]``: that memory faces the channel, and the nets from
  the logic south of it to the gates at its inputs run round it (``_65471_`` at y 529 um drives
  ``_65475_`` at y 680 um)
* hold -0.093 ns at the fast corner (46 endpoints), the same memory's data inputs
* electrical: the same nets (slew up to 4.38 ns at the slow corner, 1.34 ns on ``A_ADDR[4]``
  at the typical corner; 499 fF on ``_65615_/Y``), and ``bist_enable`` without a port buffer
* record: the run wrote ``runs/signoff.csv`` (its first row), and run 24's pending row for it
  was still listed

The pending list now holds run 30's rows. The flow's second ECO round (-1.20 ns, TNS -60.6 ns,
hold -0.02 ns, no router violation) was not judged by sign-off.

Runs 34 to 39
=============

Run 34 rebuilt run 30's flow on a new machine, as the baseline (placement -0.67 ns, tree -0.57
ns, the same as run 30). Its worst placement path was the ripple from the CMAC result into the
normalizer. The three leading-one counts of the sequencer (``length48``, ``length21`` and
``length18``) were loops over the bits, which synthesis kept as a chain of about 30 two-input
gates. They now halve the word six times, which a SAT proof in Yosys shows equal to the loops
for every input (and which fails on a copy with one select bit swapped). With that change run 35
placed at -0.29 ns (TNS -2.2 ns against -41.1 ns), and the bench figures are unchanged (63.46
cycles a snapshot, BIST 6,908 cycles).

.. list-table:: Partition, runs 34 and 35
   :header-rows: 1

   * - Stage
     - Run 34 (0fe0cb8)
     - Run 35 (a210ee5)
   * - placement, WNS / TNS (ns)
     - -0.67 / -41.1
     - -0.29 / -2.2
   * - clock tree, WNS / TNS, hold (ns)
     - -0.57 / -33.6, +0.05
     - -0.46 / -2.8, +0.05
   * - global route estimate, before and after its repair (ns)
     - not run (run 30: -2.16 / -309.7)
     - -2.02 / -217.5, then -1.35 / -52.4
   * - first ECO round, flow's extraction (ns)
     - stopped
     - -1.33 / -24.0, hold -0.09

Run 35 also repairs slew, load and timing with the global routes' parasitics, followed by
legalization and an incremental route, so that nets run round a memory are seen at their
routed length. In run 30 the nets from logic south of the second basis memory to its pins
broke the slew limit by up to 1.9 ns; in run 35 two pins are over, by 59 ps. The global-route
repair found 166 slew violations and inserted 240 buffers. ``bist_enable`` now gets its port
buffer: ``buffer_ports`` skipped it while its case analysis held it, and the analysis is now
lifted first.

The ECO stage stopped in run 35 with GRT-0703 inside the incremental route. Its removal of
rebuffer chains had taken out 68 rebuffer cells from earlier stages, whose nets had no routed
segment at the new pin positions. The ECO stage no longer removes them, and the final stage
reads the first ECO round (``make LEVEL-eco2`` still builds a second one).

Run 36 opened the basis channel to the placer (no soft blockage in its middle). The CMAC's
first stage then sat in the channel, but the estimate at global route was worse (-3.01 ns
before its repair, -1.87 ns after, against -2.02 and -1.35 ns), so the channel stays as it was
and run 36 was stopped.

In every partition run the worst path is now the CMAC's first stage, from a basis memory's
read register in the channel (x from 2 to 771 um) to the CMAC registers near the middle of the
partition (median x 1,363 um in run 35): -1.49 ns at sign-off.

At the top, detailed routing had stopped at pin access with DRT-0073 on ``scan_out[0]``.
Pin access alone (``pin_access``) reproduces it in 8 s. With the obstruction taken out of a
copy of the abstract the error is gone, moving the pin or its name leaves it on the first
signal pin of the abstract, and clipping the obstruction at the outline on Metal2 and above
clears it. Clipping at 0.21 um past the outline does not. ``flow/abstract.tcl`` now clips it,
keeping Metal1's bloat (the row rails reach 0.22 um past the edge). Run 36 then passed pin
access, and its detailed route fell from 7,668 violations after the first iteration to 1,978
after the ninth, at about three minutes an iteration, and was stopped. Run 37 widened the
channel between the Gram-Schmidt memories from 24 to 40 rows: 6,617 overflows against 5,664,
and a worse estimate (-1.26 ns against -0.91 ns).

Whole sign-off run of run 35 (``signoff run signoff/snp_partition.toml -D build=build/p35 -j 4
--record``, 31 minutes on 4 jobs; excerpt in ``signoff_snp_partition_run35.txt``): SIGNOFF
FAIL, 25 checks passed, among them DRC, LVS, routing, antenna, IR (0.14%), rtl, equivalence,
crossings, gate simulation, bench, coverage (98.3% of lines, 96.4% of branches), mutants and
power (70.6 mW). The scan flush of its final netlist passes (four chains of 1,089 flops).

.. list-table:: Sign-off of the partition, runs 30 and 35
   :header-rows: 1

   * - Item
     - Run 30
     - Run 35
   * - setup, slow corner
     - -1.41 ns, 88 endpoints
     - -1.49 ns, 20 endpoints (TNS -8.9 ns)
   * - hold, fast corner
     - -0.093 ns, 46 endpoints
     - -0.047 ns, 5 endpoints
   * - recovery
     - met
     - -0.64 ns, 96 endpoints
   * - slew over the limit, slow / typical / fast
     - 48 / 14 / 13 pins
     - 2 / 0 / 0 pins
   * - load over 300 fF, slow corner
     - 5 pins
     - 13 pins
   * - ``bist_enable`` port buffer
     - missing
     - present
   * - clock port skew, clock slew at the typical corner
     - 0.25 ns, 48 ps
     - 0.54 ns, 330 ps

What is left comes mostly from the basis channel, which is closed at its west end, so that a
net between the channel and the logic south of the second basis memory runs round the memory.
The global-route repair sees those nets at their routed length, but the buffers that it and
the hold repair insert are placed on the straight line through the memory and land south of
it: ``hold24445``, a single-strength hold buffer at y 476 um, drives 393 fF into the channel.
The clock net ``clknet_7_62_0`` reaches a register in the channel from a buffer south of the
memory (330 ps of slew at the typical corner), and four port registers at the channel's west
end are clocked 0.54 ns after the mean. The recovery miss is a reset tree of ten
single-strength buffers in series, the first of them added by the global-route repair. The
setup miss is the CMAC's first stage, whose registers the placer puts near the middle of the
partition, 600 um and more from the basis read registers. Every one of these is a row of
``signoff/pending``. The next partition run should open the channel at its west end or hold
the logic that serves it inside it, and give the channel registers their own clock branch.

Run 38 took run 36's tree database through a detailed route capped at 12 iterations. From 26,937
violations after the first iteration it reached 2,244 after the tenth. Iterations 10 and 11
each spent over 20 minutes on a single worker at 90%, with 1,950 violations left, and the run
was stopped. Run 39 repeated the route capped at four iterations (2,774 violations, 94 nets
over the antenna rule, none repaired at the top) and is the top's database for its final
stage, GDS and sign-off run, with run 35's partition.

.. list-table:: Detailed-route violations left in run 39, by place
   :header-rows: 1

   * - Place
     - Violations
   * - over the two Gram-Schmidt memories
     - 2,350
   * - just inside the south partitions' edge
     - 369
   * - elsewhere in the memories' column of the spine
     - 49
   * - rest of the spine
     - 6

Of the 2,774, 2,197 are shorts and 525 spacing violations, on Metal5 (1,289) and Metal4
(1,158). Over the memories Metal4 is blocked and Metal5 carries the memories' supply straps,
so what global routing sends across them cannot be placed there. The top's floorplan, not the
router's settings, has to change: fewer routes must cross the memories' column (the
Gram-Schmidt unit's own logic spreads above and below both memories), or the memories must
leave the middle of the spine.

Whole sign-off run of the top (``signoff run signoff/luxor_snp.toml -D build=build/t39 -D
blocks=build/p35 -j 5 --record``, 41 minutes; excerpt in ``signoff_luxor_snp_run39.txt``, layout
in ``luxor_snp_route_run39.png``): SIGNOFF FAIL, 19 checks passed, the first sign-off run of a
routed top. Gate simulation passes every bench test on the top's final netlist (partitions from
their RTL), ``mbist`` through the TAP among them, and so do crossings, equivalence, placement,
macros, coverage, mutants and power (329 mW with each partition counted at its own run's
70.6 mW). What fails follows from the unfinished route:

* routing and LVS: 926 shorts, mostly between the supply straps over the memories and signal
  wires on Metal4 and Metal5, and 154 top wires touching the partitions' own metal just inside
  the south partitions' edge, where global routing sent them through cells with no capacity
* DRC: the same places (Metal4 and Metal5 spacing, TopMetal1 spacing)
* antenna: 94 nets, since the top has had no antenna repair
* setup -0.71 ns (53 endpoints, the Gram-Schmidt CMAC's operands) and hold -0.053 ns at the
  fast corner (``scan_in[16]`` into the core reset synchronizer's scan input), on parasitics
  extracted from that route
* grid and IR: every shape below the TopMetal2 straps is reported cut off, so the drop is not
  computed, although the stacked vias from the rails to the straps are in the database; the
  cause is not found
* rtl: 31 registers of the output merge's order FIFO and of the Gram-Schmidt CMAC whose next
  state differs after synthesis (21 RTL registers without a partner), while equivalence passes;
  not investigated
* levels: the partition's own run fails

The scan flush of the top's final netlist with run 35's partitions passes on all 20 chains. The
project's utilization script passes the spine (45.4%), the channels and the outline (1.46), and
fails the partition (59.2% against 53 +- 3%). The flat clock report and flat timing first stopped
before timing anything: 1,008 drivers of the joined design carried no parasitics, and the
clock report also found 526 inverters in the tree. Every one of them is a dummy load of the
tree builder (``clkload*``), an inverter whose output drives no net. Both scripts now count
such drivers apart. The parasitics check still fails on a copy of the top's slow SPEF with one
loaded net taken out (``1 unannotated ... drivers with loads``, FAIL); the inverter filter has
not yet been seen to fail on a bad input. Flat, the
insertion delay is 3.674 ns at most (limit 5.1) and the skew 1.554 ns with derates (1.292 ns at
one derate, limit 0.7): the partitions' correlation memories are clocked earliest (2.12 ns),
basis registers of partition 2 latest. Flat timing gives setup -1.653 ns (TNS -529.7 ns) at the
slow corner in func and mbist, -1.086 ns in shift, and hold -0.071 ns at the fast corner, with
no unconstrained endpoint. On the partition's sign-off run the EM script fails one
Metal1 rail piece of 0.26 um beside a buffer pin at (434, 537 um), at 156% of its bound, with
every other layer at most 6.9%; the trunk script passes. Neither was run at the top, which has
no drop analysis.

Runs 40 to 42
=============

The partition was rebuilt around the misses of run 35 (partition run 40, flow of 68de8dd). Its
outline grew to 3,877 sites by 266 rows (1,860.96 x 1,005.48 um), sized for 53% on the final
database, and the three memories moved 96 um off the west edge, which opens the basis channel
at both ends. Every reset buffer is set to ``sg13g2_buf_8`` after each ``repair_design``
(130 of them at placement), and the ECO round repairs slew and load once more after its hold
buffers.

.. list-table:: Partition, runs 35 and 40 (flow's figures)
   :header-rows: 1

   * - Stage
     - Run 35 (a210ee5)
     - Run 40 (68de8dd)
   * - placement, WNS / TNS (ns)
     - -0.29 / -2.2
     - -0.11 / -4.4
   * - clock tree, WNS / TNS, hold (ns)
     - -0.46 / -2.8, +0.05
     - -0.46 / -20.0, +0.05
   * - global route estimate, before and after its repair (ns)
     - -2.02 / -217.5, then -1.35 / -52.4
     - -0.98 / -414.5, then -0.83 / -122.2
   * - detailed route
     - clean
     - clean after 7 iterations
   * - first ECO round, flow's extraction (ns)
     - -1.33 / -24.0, hold -0.09
     - -0.50 / -16.4, hold -0.02
   * - second ECO round (run 41)
     - not run
     - -0.49 / -12.7, hold +0.03
   * - utilization, final database
     - 59.2%
     - 53.07% (sign-off figure)

Whole sign-off of run 40 (``signoff run signoff/snp_partition.toml -D build=build/p40 -j 4
--record``, 28 minutes): SIGNOFF FAIL, 25 checks passed, among them DRC, LVS, routing,
antenna, IR (0.12%), rtl, equivalence, crossings, gate simulation, bench, coverage (98.3% of
lines, 96.4% of branches), mutants (28 of 30, control 15 of 20) and power (70.7 mW).

.. list-table:: Sign-off of the partition, runs 35, 40 and 41
   :header-rows: 1

   * - Item
     - Run 35
     - Run 40
     - Run 41
   * - setup, slow corner
     - -1.49 ns, 20 endpoints (TNS -8.9 ns)
     - -0.585 ns, 85 endpoints (TNS -18.9 ns)
     - -0.579 ns, 76 endpoints (TNS -13.9 ns)
   * - hold, fast corner
     - -0.047 ns, 5 endpoints
     - -0.010 ns, 1 endpoint
     - met
   * - recovery
     - -0.64 ns, 96 endpoints
     - met
     - met
   * - slew over the limit, slow corner
     - 2 pins (2.566 ns)
     - 1 pin (``u_basis1.u_macro/A_BIST_ADDR[3]``, 0.636 ns against 0.595)
     - the same pin, 0.655 ns
   * - load over the limit
     - 13 pins (393 fF)
     - none
     - none
   * - clock port skew
     - 0.54 ns
     - within 0.5 ns
     - within 0.5 ns
   * - clock slew at the typical corner
     - 330 ps
     - 170 ps (``sequencer_basis0_data[48]_reg/CLK``)
     - 168 ps, the same pin

The worst path is still the CMAC's first stage, from a basis read register in the channel to
``u_sequencer.u_complex_mac.sum_a1``. The read register's clock still arrives after the CMAC
register's, by 0.5 ns against 0.9 ns in run 35, and the rest is wire: the read register's buffer drives 320 fF and two gates of the first stage
drive 83 and 66 fF. Run 41 is a second ECO round on run 40 (``make snp_partition-eco2``, which
the final stage now reads).

Its sign-off (``--out build/signoff41/snp_partition``, 30 minutes; excerpt in
``signoff_snp_partition_run41.txt``) passes the same 25 checks as run 40's, and within the slack check hold now passes too.
What is left: setup -0.579 ns (76 endpoints, the CMAC's first stage), one memory input 60 ps
over its slew limit, and one clock pin at 168 ps of slew at the typical corner. The scan flush
of run 41's final netlist passes (four chains), the utilization script passes the partition
(53.1%), the EM script passes (Metal1 at 49.3% of its bound at worst, beside a cell pin) and so
does the trunk script.

At the top, run 40 kept the stacked memories and added two changes. The global router's grid
now starts on the south partitions' north edge, so that the gcells of the partitions' pins are
no longer cut in half by the edge (``Grid origin: (0, 3600)``), and the spine has 120 rows,
63 gcells, so that the north row's edge falls on a boundary too. Metal4 is obstructed over
both working memories: in run 39 the detailed router had put 740 of its 2,774 violations on
Metal4 over them, shorted against the memories' supply pins and the grid's vias in gaps of
about 3 um that the global router had counted as room. Without that room the stacked memories
left global routing with 12,147 overflows (against 5,879), 6,679 of them in gcells of no
capacity inside the south partitions, where routes between the spine's two halves went round
the memory column. The stacked memories sat right over the partitions' snapshot pins at the
centre of the die (the north-west and south-west partitions' outputs at x 1,551 to 1,721 um,
the east partitions' inputs at 1,784 to 1,954 um), so the snapshot buses had to cross them.
Run 41 placed the memories side by side in the middle of the spine's height, mirrored, 240 um
apart about the centre line, with the gap over those pins: 36 overflows.

.. list-table:: Top global route, runs 39 to 41 (run 35's partition)
   :header-rows: 1

   * - Item
     - Run 39 (stacked)
     - Run 40 (stacked, Metal4 closed)
     - Run 41 (row)
   * - overflow, Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1
     - 362 / 1,712 / 2,005 / 1,517 / 283
     - 1,137 / 5,016 / 2,981 / 2,718 / 295
     - 0 / 6 / 0 / 30 / 0
   * - WNS after the tree / at global route (ns)
     - -0.11 / -0.91
     - -0.02 (placement) / stopped
     - -0.14 / -5.81

Run 41's estimate at global route fell to -5.9 ns. The worst path is in the Gram-Schmidt CMAC,
whose nets round a working memory carried up to 300 fF and 3.1 ns of slew, and the recovery
paths from the core reset synchronizer run through ten single-strength buffers. The top had
not repaired at global route, because with thousands of overflows its incremental reroutes
had not ended (run 31). With 36 left, the top now repairs slew, load and setup at global route
as the partition does, and repairs its antennas there. The reset sizing now walks back from
every ``RESET_B`` pin, so it also covers the top's trees from its synchronizers (437 buffers).
Run 41 was stopped in its first detailed-route iteration (58,799 violations there, against
26,937 in run 39).

Run 42 is the top with run 40's partition (views of its final database, one corner a session)
and the RTL of 9cd46bb. Its hold repair at global route had not finished the first iteration
over 472 endpoints after 30 minutes and was stopped; the top now leaves hold to the ECO round.

The top's grid check had reported every shape below the TopMetal2 straps cut off (run 39).
The check walks the net from one TopMetal2 node, and that node lay on the edge ring, which
floated: pdngen puts each ring side on the layer of that direction, and with TopMetal1 and
TopMetal2 both recorded as vertical it drew only the west and east sides, which touch no
strap. ``set_debug_level PSM check 1`` on the sign-off database showed the walk starting at
(5.22, 2.88) um on TopMetal2 for VDD, on the ring; with the ring's 28 shapes taken out of a
copy, ``check_power_grid`` found every shape of both nets connected (PSM-0040). TopMetal1 is
now recorded as horizontal while pdngen runs, so the ring gets its north and south sides on
TopMetal1 under the strap ends, with via arrays to each of the 54 straps per net at both edges,
and the sides are 6 um wide and 4 um off the core (at 7 um and 1 um the inner VSS sides came
within the partitions' TopMetal1 clearance and pdngen left the VSS ring out). The grid
stage's own check passes at the top now, and the stage stops on a grid failure at both
levels.

The top's rtl check had found 31 registers whose next state differed after synthesis. Yosys's
memory pass had widened the order FIFO's sixteen 2-bit entries into two 16-bit words (``Widening
base width of memory order ... by factor 8`` in the synthesis log), so the netlist's
``order[w][b]`` stood for entry 8w + b/2 and the check paired other bits. The top now maps its
arrays word by word before synthesis (``memory -nowiden``, a level setting). Three product
registers of the Gram-Schmidt CMAC and of the inverse square root (``rr_low``, ``rq_low``,
``partial_low``) were one bit wider than their products, so their two top bits were always
equal and synthesis merged the flops; they are now as wide as the products need, which a SAT
proof in Yosys shows equal to the wider ones for every input. The top's synthesized netlist
keeps its 3,708 flip-flops (405,541 um\ :sup:`2` against 408,488), and the partition's is
unchanged. The bench passes on the new RTL (17 of 17 items of ``design`` and ``bench``).

The flat clock report's inverter filter was seen to fail on a bad input: on a copy of run 39's
top netlist with ``clkbuf_leaf_10_clk_trunk_root_net`` turned into an ``sg13g2_inv_16`` (and
its pin renamed in the SPEF), it reports ``539 inverters without loads (dummy loads) left out``
and ``FAIL  1 inverters in the clock tree, first clkbuf_leaf_10_clk_trunk_root_net``.

Run 42's detailed route converged in nine iterations (20,330 violations after the first,
4,654, 4,219, then 94, 1, 1 and none), about two minutes an iteration on eight threads, against
2,774 left after four iterations in run 39. Its antennas were checked after routing (97 nets)
but not repaired. Its timing is worse than run 39's: -4.16 ns at the slow corner on the routed
database by the flow's count, with hold -0.98 ns. The worst path is again the Gram-Schmidt
CMAC, whose cells the placer spread over the spine on both sides of the working memories, so
its nets run round them: one single-strength gate drives 0.29 pF (2.75 ns) and a buffer
0.52 pF. The same nets cost 8 ns at global route before repair. The clock leaves of the CMAC
run round the memories too, which gives the hold misses on its scan paths.

Whole sign-off of run 42 with run 41's partition (``signoff run signoff/luxor_snp.toml -D
build=build/t42 -D blocks=build/p41 -j 8 --record --out build/signoff41/luxor_snp``; excerpt
in ``signoff_luxor_snp_run42.txt``): SIGNOFF FAIL, with slack, clocks and electrical failing, and antenna and levels open; every
other check passes. Routing (no router violation), DRC, LVS, the grid, IR (0.62% for VSS, 0.55% for VDD)
and rtl pass for the first time at the top, so the 31 pending rows of run 39 under them are
removed. Coverage is 97.9% of lines and 95.7% of branches, mutants 26 of 30 (control 15 of
20), power 331.7 mW. What fails:

* setup -4.78 ns at the slow corner (114 endpoints), hold -1.06 ns at the slow corner and
  -0.84 ns at the fast, removal -0.050 ns, all in the Gram-Schmidt CMAC
* electrical: slew on 13 pins at the slow corner (CMAC nets, up to 4.19 ns) and on two working
  memory inputs at the fast and typical corners; one pin over 300 fF
* clocks: one port register of the Gram-Schmidt unit 0.59 ns from the mean, and six clock pins
  over 150 ps at the typical corner (427 ps on the TAP reset synchronizer)
* antenna (open): 97 nets, worst at the working memories' address inputs (ratio 570 on
  Metal5 against 200); the top's antennas were not repaired
* levels: the partition's own run fails

The top's scan flush passes on all 20 chains of run 42's final netlist with run 41's
partitions. The utilization script passes every region: each partition 53.1%, the spine
43.0% (at most 56%), the channels 39.84 um and plain, the outline 1.50. The trunk script passes
at the top as well. The EM script fails at the top: TopMetal2 at 211% of its bound at the
south tap at x 3,401.76 um (85 mA at 1.25 times the workload current in a 6 um strap end) and
TopMetal1 at 122% at a ring via landing at the north edge (2,641.44, 2,474.64 um); every other
layer passes. Flat, the insertion delay is 4.626 ns at most (limit 5.1) and the skew 2.512 ns
(2.250 ns at one derate, limit 0.7), the partitions' correlation memories clocked earliest
(2.11 ns). Flat timing gives setup -4.926 ns (TNS -306.9 ns) at the slow corner in func and
mbist, and hold -1.106 ns at the slow corner and -0.863 ns at the fast in every mode; shift
meets setup; no endpoint is unconstrained.

Flat clock report: skew as timing takes it
==========================================

The flat clock report gave skew as the latest late latency less the earliest early one, so it
charged the 5% derates on the whole of both paths, the trunk that every sink shares included.
It now takes skew as setup and hold timing do: the late latency of one sink less the early
latency of another, less the late-early difference at the deepest pin that their clock paths
share. The script walks each sink's path up to the clock pin, keeps at every pin of the tree
the latest late and the earliest early sink below each branch, and takes the best pair across
branches at each pin, so the 20,730 sinks of ``clk`` need no pairwise search. The report names
the pair that sets the skew and the pin that they share, and gives the spread with no derate
beside it. It covers ``ring_clk`` and ``tck`` too, at each corner in ``CORNERS`` (slow and
fast by default), and judges the limits on ``clk`` at the slow corner only. The TAP's ``tdo``
register hangs below an inverter on the falling edge of ``tck``, so the script keeps the two
transitions apart and credits such a pair with the smaller difference, as sta does.

.. list-table:: Flat clock report on runs 41 and 42, ``clk`` at the slow corner
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - insertion delay, greatest late
     - 4.626 ns
     - 4.626 ns
   * - skew with the derates
     - 2.512 ns, no credit
     - 2.455 ns, 0.057 ns credited at ``clk_trunk_spine/X``
   * - skew at one derate
     - 2.250 ns, both at the late derate
     - 2.142 ns, no derate

The pair that sets the skew is ``u_gram_schmidt.u_cmac.rr_high[10]_reg`` (4.626 ns late) and
partition 1's correlation memory (2.114 ns early). The two paths part at the spine's first
buffer, so almost nothing is credited, and the miss comes from the CMAC leaves that run round
the working memories and from the memories' own advance, not from the derates.

.. list-table:: Every clock, runs 41 and 42 (``make clock-report``)
   :header-rows: 1

   * - Clock
     - Corner
     - Least early, ns
     - Greatest late, ns
     - Skew, ns
     - At one derate, ns
     - Shared pin of the setting pair
   * - ``clk``
     - slow
     - 2.114
     - 4.626
     - 2.455
     - 2.142
     - ``clk_trunk_spine/X``
   * - ``clk``
     - fast
     - 0.920
     - 2.364
     - 1.421
     - 1.257
     - ``clk_trunk_spine/X``
   * - ``ring_clk``
     - slow
     - 1.394
     - 1.919
     - 0.381
     - 0.343
     - ``clkbuf_2_2_0_ring_clk/X``
   * - ``ring_clk``
     - fast
     - 0.615
     - 0.902
     - 0.219
     - 0.199
     - ``clkbuf_2_2_0_ring_clk/X``
   * - ``tck``
     - slow
     - 1.282
     - 1.730
     - 0.358
     - 0.280
     - ``clkbuf_0_tck/X``
   * - ``tck``
     - fast
     - 0.559
     - 0.826
     - 0.226
     - 0.185
     - ``clkbuf_0_tck/X``

We checked the figures against sta on pairs that a timed path joins. On each of them the
launch latency, the capture latency and the clock reconvergence pessimism of
``report_checks`` or ``report_clock_skew`` agree with the script's late and early latencies
and its credit to within 0.1 ps:

.. list-table:: Slow corner, late sink first
   :header-rows: 1

   * - Pair
     - sta: late, early, pessimism (ns)
     - Script (ns)
   * - ``u_gram_schmidt.gs_write_data[20]_reg``, ``u_partition1/u_swap_port.write_data_pin[20]_reg``
     - 4.4731, 2.4461, 0.0568
     - 4.4731, 2.4461, 0.0568 at ``clk_trunk_spine/X``
   * - ``u_gram_schmidt.u_memory0.read_data[8]_reg``, its memory (hold)
     - 4.5200, 2.3790, 0.2023
     - 4.5200, 2.3790, 0.2023 at ``clkbuf_2_1_0_clk_trunk_root_net/X``
   * - ``u_gram_schmidt.u_cmac.a_imag[0]_reg``, ``u_gram_schmidt.u_cmac.qr_high[8]_reg``
     - 3.4968, 2.7776, 0.1870
     - 3.4968, 2.7776, 0.1870 at ``clkbuf_1_0_5_clk_trunk_root_net/X``
   * - ``u_ring_node.pin_valid_reg``, ``_47866_``
     - 1.9189, 1.4832, 0.0972
     - 1.9189, 1.4832, 0.0972 at ``clkbuf_0_ring_clk/X``
   * - ``u_tap_reset_sync.stable_reg``, ``u_tap.status[8]_reg``
     - 1.7304, 1.2832, 0.0902
     - 1.7304, 1.2832, 0.0902 at ``clkbuf_0_tck/X``
   * - ``u_tap.state[5]_reg`` on the rise, ``u_tap.tdo_reg`` on the fall
     - 1.4767, 1.4086, 0.1147
     - 1.4767, 1.4086, 0.1147 at ``clkbuf_1_1_1_tck/X``

``report_clock_skew`` gives 2.180 ns of setup skew on ``clk`` with the 0.21 ns uncertainty
(1.970 ns without it), for the first pair above. That is less than the script's 2.455 ns
because sta looks only at pairs that a path joins, while the limit holds for every pair of
sinks. An exhaustive search over all pairs of ``ring_clk`` and ``tck``, and over 250,000
pairs of ``clk`` (the 300 latest and 300 earliest sinks with 200 drawn at random on each
side), found the same maxima as the tree.

The report was seen to fail on two bad inputs at the slow corner. With a copy of the
functional constraints that sets one leaf wire of partition 2 to 2.5 ns (``set_assigned_delay``
to ``u_sequencer.term[3]_reg``, read through ``SDC``), that register moves to the top of the
list and the pair:

.. code-block:: text

   skew 3.252 ns: late 5.422 at u_partition2/u_sequencer.term[3]_reg/CLK, early 2.114 at u_partition1/u_matrix.u_macro/A_CLK, shared to clk_trunk_spine/X (0.057 ns credited)
   FAIL  clk insertion delay 5.422 ns at slow, at most 5.1
   FAIL  clk skew 3.252 ns at slow (2.901 ns at one derate), at most 0.7

With a copy of run 42's top netlist and slow SPEF in which ``clkbuf_leaf_10_clk_trunk_root_net``
is an ``sg13g2_inv_16``, the inverter filter stops the report:

.. code-block:: text

   clock trees: 525 inverters without loads (dummy loads) left out
   FAIL  1 inverters in the clk tree, first clkbuf_leaf_10_clk_trunk_root_net

The typical corner and the shift and BIST modes were not reported. The skew miss of ``clk``
stays open.

Floorplan check on routed databases
===================================

The floorplan and scan check (``scripts/check_floorplan.tcl``) had read each net's wire shapes
through a call that this OpenROAD does not have (``Invalid method`` on the wire object), so it
stopped on any routed database. It now walks each wire with the database's wire decoder, taking
the layer of every path, point and patch and the top layer of every via. On run 41's final
partition database all 17 checks pass: no signal wire above Metal5 on 49,341 routed nets,
utilization 53.1%, no cell within 4 um of a memory, a basis channel of 180.0 um and four chains
of 1,089 flops. On run 42's final top database with run 41's partitions all 37 pass: no signal
wire above TopMetal1 on 39,998 routed nets, the channel 39.84 um, the spine at 42.5%, chains 16
to 19 of 1,097, 1,097, 1,098 and 326 flops, and each partition chain reaching its top output.
The check was seen to fail on two copies of run 41's final database, one with ``snap_out_valid``
moved to the north edge and one with a TopMetal1 segment added to that net's wire::

    FAIL  signal pins on the south edge (1 elsewhere)
    FAIL  signal wires at or below Metal5 (49341 nets routed, 3 wire elements above on 1 nets, among them snap_out_valid)

``make signoff`` now rebuilds both levels from a clean checkout and runs sign-off and the
project's own scripts, one step at a time, ending with each step's result. The whole target was
not run: its command list was checked with ``make -n signoff``, and its own-script part
(``make signoff-checks``, 18 minutes at two threads) was run on runs 41 and 42 and their
sign-off runs, writing only to a folder of its own. It gives the figures recorded above:

.. list-table:: Own scripts of ``make signoff`` on partition run 41 and top run 42
   :header-rows: 1

   * - Step
     - Result
   * - scan flush, partition and top
     - pass (4 and 20 chains)
   * - four-state reset simulation
     - pass
   * - flat timing
     - fails: setup -4.926 ns in func and mbist at the slow corner, hold -1.106 ns at the slow
       corner and -0.863 ns at the fast in every mode
   * - flat clock report
     - fails: skew 2.512 ns against 0.7 (insertion delay 4.626 ns passes)
   * - utilization, partition and top
     - pass (53.1%, spine 43.0%)
   * - supply EM
     - partition passes, top fails (TopMetal2 211.2%, TopMetal1 122.0%)
   * - clock trunks, partition and top
     - pass
   * - floorplan and scan check, partition and top
     - pass (17 and 37 checks)

A build that fails stops only the steps that read its files: with the kit's path broken,
synthesis of the partition failed, the four-state simulation failed on its own, and the other
16 steps were listed as not run, so the target failed with 18 of 18 steps not passed.
