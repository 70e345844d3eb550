===============================
Luxor-SNP integration notes
===============================

``luxor_snp`` is delivered to the chip as one hard block of 3,761.76 x 2,502.36 um with the
four partitions and all 14 SRAMs inside. The snapshot stream enters on the west edge from the
channelizer and leaves on the east edge towards the beamformer. Clocks, resets, the register
ring, the TAP and scan come in at the centre of the south edge, and the supply is taken from
ten TopMetal2 taps on the north and south edges. This note tells the top-level owner how to
place, connect and time the block. Ports and registers are specified in the interface document,
and how the block works in the specification.

The figures below are those of the current design, release 1.1 with the BIST entry and TAP
status fixes. They come from partition run 80 and top run 84 and their sign-off folders, read by
``make handoff``; ``make signoff`` run 85, from an empty build folder, rebuilt both layouts byte
for byte and signed them off (``runs/make_signoff_run85.rst``). Both levels pass sign-off, and
every own check passes, flat timing across the hierarchy included (setup +0.001 ns, hold
+0.056 ns). The release bars were last run on release 1.1 (run 71,
``runs/release_1.1.rst``).


Views
=====

``make handoff`` builds the views from the final databases of both levels and their sign-off
runs, named by ``BUILD`` (top), ``BLOCKS`` (partition) and ``SIGNOFF_RUNS``. It reads those
databases as they stand and remakes no stage of the flow. The views are written under
``build/handoff/`` (``HANDOFF``). The abstract and its pin table of release 1.0 are also
committed in ``views/``, and the top's sign-off compares them with each new build (run 84
matched them). The other views are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``luxor_snp.gds``
     - whole layout: the top's routed DEF, the kit's standard cells, each partition's own
       signed-off stream-out, and the three SRAM types as empty cells of their kit names
   * - ``luxor_snp.lef``, ``luxor_snp.pins.txt``
     - block abstract (outline, pins, supply taps, obstructions), and a table of every
       pin shape with its side, layer and centre
   * - ``luxor_snp.MODE.CORNER.lib``
     - timing model for ``func``, ``shift`` and ``mbist`` at ``slow``, ``typ`` and ``fast``,
       each written in an OpenROAD session with that corner alone
   * - ``luxor_snp.MODE.CORNER.sdc``
     - the mode's constraints at the block's boundary, with the port budgets counted from
       the clock ports at that corner and no driving cell (each input carries the slew that
       it has in the netlist)
   * - ``luxor_snp.v``, ``snp_partition.v``
     - final netlists of the top and of the partition
   * - ``luxor_snp.CORNER.spef``, ``snp_partition.CORNER.spef``
     - parasitics of each level at each corner, as sign-off extracted them

The reports that go with the views are written into ``runs/`` by the same rule:
``handoff_supply_em.txt``, ``handoff_ir_drop.txt``, ``handoff_insertion_delay.txt`` and
``handoff_bist.txt``. ``make handoff-view-check`` writes ``handoff_views.txt``, which records
the abstract and every timing model read back on their own and compared with the full netlist
at each signal port.

The SRAMs are delivered by reference because the top's ``final.gds`` from the flow is not fit
for hand-off. The flow's stream-out reads every GDS into one layout, which joins cells of the
same name. Under the partition the standard cells hold their shapes twice, three via cells
carry the shapes of the top's via of the same name as well as their own, and the SRAM leaf
cells of different macro sizes are added together (``RM_IHPSG13_1P_COLCTRL2`` has 501
instances in the top's stream-out against 343 in the partition's). The top's DRC and LVS take
the partition and the SRAMs as black boxes, so this was not seen there. The hand-off GDS takes
every cell once, compares every partition cell with the partition's own stream-out, and renames
a partition cell that differs from the top's cell of the same name (the three vias,
``snp_partition_VIA_...``). The kit's SRAM layouts must be merged by name at the chip level.


Placement and pins
==================

The block is placed unrotated (R0). Every pin is a rectangle at the outline, 2 um deep for
signals, and ``luxor_snp.pins.txt`` gives each one's position.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Ports
     - Edge
     - Layer
     - Position (um from the lower left corner)
   * - ``in_valid``, ``in_channel``, ``in_data``, ``in_ready``
     - west
     - Metal3
     - y 1,042.86 to 1,251.60, 2.94 um pitch
   * - ``out_ready``, ``out_valid``, ``out_channel``, ``out_data``
     - east
     - Metal3
     - y 1,042.86 to 1,251.60, 2.94 um pitch
   * - ``ring_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``clk``, ``scan_in``, ``scan_out``
     - south
     - Metal2 and Metal4 alternately
     - x 1,864.80 to 1,897.44, 0.48 um pitch, ``clk`` at 1,881.12
   * - ``VDD``, ``VSS``
     - north and south
     - TopMetal2
     - ten taps, see Supply

Every routing layer from Metal1 to TopMetal2 is occupied inside the block, so the abstract
blocks each of them over the whole outline. No chip wire may cross the block, on any layer.
TopMetal2 over the block carries the block's own supply straps (6 um wide at a 63.36 um pitch)
and nothing else. Chip signals to the south pins should arrive from the south through the
channel below the block, and note that the south VSS tap at x 1,881.12 um lies over the
``clk`` pin, on TopMetal2 above the pin's Metal2.


Supply
======

The block's grid is fed only through its taps, which are TopMetal2 pads of 24 x 10.5 um at the
north and south edges, each midway between two of the block's straps of its net, so that its
current leaves it both ways along the edge band. The currents are at 1.25 times the workload's
power, which is the peak power (``make handoff`` on top run 84,
``runs/handoff_supply_em.txt``, whose percentages are of the bound of a feed 24 um wide). They rest
on the kit's typical power model of the SRAMs and on the partitions' power at their own level,
so they are estimates.

.. list-table:: Supply taps (TopMetal2, 24 x 10.5 um)
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - Net
     - Edge
     - Centre x (um)
     - Current (mA)
     - Of the EM bound over the 24 um side that a feed crosses
   * - ``VDD``
     - south
     - 1,120.80
     - 80.9
     - 50.1%
   * - ``VDD``
     - south
     - 2,641.44
     - 74.3
     - 46.1%
   * - ``VDD``
     - north
     - 1,881.12
     - 64.6
     - 40.0%
   * - ``VDD``
     - north
     - 3,401.76
     - 60.7
     - 37.6%
   * - ``VDD``
     - north
     - 360.48
     - 59.5
     - 36.9%
   * - ``VSS``
     - north
     - 2,609.76
     - 72.3
     - 44.8%
   * - ``VSS``
     - north
     - 1,152.48
     - 72.2
     - 44.7%
   * - ``VSS``
     - south
     - 3,370.08
     - 68.6
     - 42.5%
   * - ``VSS``
     - south
     - 392.16
     - 67.3
     - 41.7%
   * - ``VSS``
     - south
     - 1,849.44
     - 59.6
     - 37.0%

The taps carry 340.0 mA of ``VDD`` and 339.9 mA of ``VSS``, which matches the block's
power over 1.2 V (339.6 mA). Inside the block the supply straps are within their EM bound
(TopMetal2 at 57.5% of it at worst, beside a tap, and TopVia2 at 35.9%), since each tap's
current divides at the tap. A chip feed reaches a tap across the tap's 24 um side on the edge
and carries the whole current, at most 50.1% of the bound over that width. A feed from one side
therefore needs TopMetal2 at least 12.1 um wide at the worst tap (80.9 mA against 6.72 mA per
um), and one as wide as the tap has twice the margin.

The static drop inside the block at 1.25 times peak power, with ideal supplies at the taps,
is given below (``runs/handoff_ir_drop.txt``, from the sign-off IR results of top run 84 and
partition run 80).
The two levels' drops add, and the chip's grid up to the taps has the rest of the 2% per rail.

.. list-table:: Static IR drop at 1.25 times peak power
   :header-rows: 1
   :widths: 28 24 24 24

   * - Rail
     - Top
     - Partition
     - Sum (limit 2%)
   * - ``VDD``
     - 0.446%
     - 0.050%
     - 0.496%
   * - ``VSS``
     - 0.734%
     - 0.177%
     - 0.911%


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 7.142 ns (140 MHz), 40 ns in ``shift``
     - every core register and all 14 SRAMs, the partitions included
   * - ``ring_clk``
     - 50 ns (20 MHz), 40 ns in ``shift``
     - the ring node and scan chain 19
   * - ``tck``
     - 100 ns (10 MHz)
     - the TAP

The three clocks are asynchronous to each other. The neighbours balance their clock trees to
the block, so the insertion delay from each clock pin matters to them. The flat figures below
count every flop and SRAM of the top and of the four partitions, with the partitions' netlists
and parasitics joined to the top's, at the slow corner and with the driver of the
constraints at the pin (``make clock-report`` on top run 84,
``runs/handoff_insertion_delay.txt``).

.. list-table:: ``clk`` insertion delay at the pin, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - top flops (3,294)
     - 2.537
     - 3.064
     - 2.953
   * - top SRAMs (2)
     - 2.574
     - 2.908
     - 2.904
   * - partition flops (4 x 4,375)
     - 2.469
     - 3.067
     - 2.934 to 2.950
   * - partition SRAMs (4 x 3)
     - 2.541
     - 2.958
     - 2.892 to 2.908

The latest sink is at 3.067 ns, within the 5.1 ns that the specification allows, and the skew
is 0.544 ns with derates and the shared path credited (0.271 ns at one derate), within 0.7 ns.
Partition 0's CMAC registers are the latest, and the basis read registers of partitions 2 and 3
the earliest. At the fast corner the insertion delay is 1.364 ns and the skew 0.274 ns.
``ring_clk`` reaches its 326 flops in 1.146 to 1.619 ns (skew 0.386 ns) and ``tck`` its 90 in
1.265 to 1.506 ns (skew 0.139 ns), at the slow corner.

The timing models carry each clock pin's insertion delay as its minimum and maximum clock
tree paths, nominal and without derates. ``write_timing_model`` stops at a partition's clock
pin and so counts a partition as a sink 0.60 ns from ``clk``. The hand-off rule therefore
rewrites the ``clk`` tree paths with the partitions' own trees taken from their timing views,
and its log shows the change. For ``ring_clk`` and ``tck``, which reach no partition, the
rewritten values equal the model's.

.. list-table:: Clock tree paths in the timing models (ns, rise, ``func``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk``
     - 2.427 to 2.760
     - 1.552 to 1.773
     - 1.074 to 1.248
   * - ``ring_clk``
     - 0.876 to 1.210
     - 0.589 to 0.811
     - 0.418 to 0.574
   * - ``tck``
     - 0.952 to 1.054
     - 0.645 to 0.718
     - 0.462 to 0.518

The model's trees see the slew that the clock pins have in the netlist, with no driving cell.
The ``clk`` minimum of the model (2.427 ns at slow) is lower than the flat one (2.469 ns at
slow with derates), because the partitions' timing views count their own tree without the
top's wire and driver at their pins. Skew budgets at the chip should use the flat figures.


Port timing
===========

Every budget is counted outside the block from the mean clock arrival at the block's port
registers, as the specification sets them (``in_*`` 3.2 ns, ``out_*`` 3.9 ns, the ring ports
at 40% of the ring period). The constraints of every mode agree with these figures.

.. list-table:: Outside budgets (max, min)
   :header-rows: 1
   :widths: 44 14 20 22

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``shift``
   * - ``in_valid``, ``in_data``, ``in_channel`` (in), ``in_ready`` (out)
     - ``clk``
     - 3.2 ns, 0 ns
     - 3.2 ns, 0 ns
   * - ``out_valid``, ``out_data``, ``out_channel`` (out), ``out_ready`` (in)
     - ``clk``
     - 3.9 ns, 0 ns
     - 3.9 ns, 0 ns
   * - ``ring_in_valid``, ``ring_in_data`` (in), ``ring_out_valid``, ``ring_out_data`` (out)
     - ``ring_clk``
     - 20 ns (40% of 50 ns), 0 ns
     - 20 ns (50% of 40 ns), 0 ns
   * - ``tms``, ``tdi`` (in), ``tdo`` (out, launched on the falling edge)
     - ``tck``
     - 40 ns, 0 ns
     - 40 ns, 0 ns
   * - ``scan_in[18:0]`` (in), ``scan_out[18:0]`` (out)
     - ``clk``
     - 3.2 ns, 0 ns
     - 3.2 ns, 0 ns
   * - ``scan_in[19]`` (in), ``scan_out[19]`` (out)
     - ``ring_clk``
     - 20 ns, 0 ns
     - 20 ns, 0 ns
   * - ``rst_n``, ``ring_rst_n``, ``trst_n`` (in)
     - none
     - at most 7.0 ns to every register, no hold check
     - as ``func``

In the block's own constraints inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF.
They drive the clock pins through the same buffer, although the specification's constraints
section says that they have none, and the flat insertion delays above include that driver.
``scan_en`` and ``test_mode`` are held low in ``func`` and ``mbist`` and high in ``shift``,
so they are static in every mode.

The boundary constraints count every port budget from the clock pins at that corner, from the
mean arrival at the port registers, so a chip tool that has the timing model but not the
netlist can read them. They name no driving cell. Each input gets the slew that
``sg13g2_buf_4`` gives it in the netlist, and each budget moves by the delays of the drivers
there. At the slow corner the 3.2 ns on ``in_data[0]`` becomes 5.893 ns (max, rise) and
2.339 ns (min, rise) from ``clk``. We dropped the driving cell because ``write_timing_model``
counts it into every arc, and a chip timer that puts it on the model's lumped clock pin reads
a faster clock than the block has.

The model's setup and hold checks carry the block's 5% on-chip variation, which
``write_timing_model`` itself leaves out. Its delay arcs are nominal, and every output has a
second, early arc for hold (with ``sdf_cond : "early"``, so that OpenSTA keeps both). The chip
must therefore derate the model's delay arcs like its own cells and leave its checks alone.
Read with these constraints, no signal port in any mode or corner is more than 1 ps above the
full netlist (``make handoff-view-check``, ``runs/handoff_views.txt``). The model is
pessimistic instead, by the amounts below (model below the netlist, over the nine models).
It was checked at the boundary loads and slews only.

.. list-table:: Pessimism of the timing model (ns)
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Setup
     - Hold
   * - ``in_data``, ``in_channel``, ``in_valid``, ``out_ready``
     - 0.000 to 0.003
     - 0.048 to 0.069
   * - ``out_data``, ``out_channel``, ``out_valid``, ``in_ready``
     - 0.089 to 0.178
     - 0.000 to 0.007
   * - ``ring_in_data``, ``ring_in_valid``
     - 0.028 to 0.123
     - 0.132 to 0.197
   * - ``ring_out_data``, ``ring_out_valid``
     - 0.179 to 0.517
     - 0.001 to 0.025
   * - ``tms``, ``tdi``
     - 0.056 to 0.088
     - 0.169 to 0.517
   * - ``tdo``
     - 0.270 to 0.556
     - 0.003 to 0.029
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - 0.073 to 0.296
     - no check
   * - ``scan_in``
     - 0.028 to 0.127
     - 0.048 to 0.191
   * - ``scan_out``
     - 0.081 to 0.514
     - 0.001 to 0.026

Release 1.0's model was optimistic at the inputs (``in_data[0]`` by 0.119 ns at setup and
0.226 ns at hold), because the checks lost the derates, the clock pin carried the driving cell
and the clock tree saw an ideal slew. The same check fails on those views with 2,878
optimistic port checks (``runs/handoff.rst``).


Resets
======

Each clock domain has its own active-low reset pin with its own two-flop synchronizer. The
crossings between the domains recover from a reset of any one of them, so no order is
required between the three, and the minimum lengths only make sure that the synchronizers see
the reset.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Reset
     - Minimum low time
     - Internal reset ends
   * - ``rst_n``
     - 2 ``clk`` cycles
     - second rising edge of ``clk`` after the pin rises
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles
     - second rising edge of ``ring_clk`` after the pin rises
   * - ``trst_n``
     - 2 ``tck`` cycles
     - second rising edge of ``tck`` after the pin rises

A clock may be stopped while its reset is low, and its domain then stays in reset until two
edges have arrived after the pin rises. After ``rst_n`` the partitions initialize their SRAMs (about 256 ``clk`` cycles) while the ring node
sends its registers, and ``in_ready`` rises when both have finished. When ``rst_n`` and
``ring_rst_n`` overlap, the core waits for both and takes the ring's reset values. The
channelizer must
start at a snapshot boundary after every core reset, since the input has no start marker.
``test_mode`` bypasses the synchronizers and must be low in operation.


Register ring
=============

The ring node has address 0x15. A frame is four bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high (write or read and node address, register address, data high, data
low). Frames for other nodes pass unchanged, and the next node samples byte 0 at the second
``ring_clk`` edge after this node sampled byte 3.

.. list-table:: Registers of node 0x15
   :header-rows: 1
   :widths: 14 22 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Use
   * - 0x00
     - ``BETA``
     - rw
     - 0xFD71
     - forgetting factor, Q0.16
   * - 0x01
     - ``INTERVAL``
     - rw
     - 1024
     - re-orthonormalization interval, 16 to 1024
   * - 0x02 to 0x05
     - ``ENABLE0`` to ``ENABLE3``
     - rw
     - 0xFFFF
     - one enable bit per channel
   * - 0x06
     - ``BIST_CONTROL``
     - rw
     - 0
     - write bit 0 to start BIST, read busy, done and fail
   * - 0x07
     - ``BIST_CYCLES``
     - r
     - 0
     - length of the last BIST run in ``clk`` cycles
   * - 0x08
     - ``SHORT_COUNT``
     - r
     - 0
     - snapshots ended short
   * - 0x09
     - ``APPLIED_COUNT``
     - r
     - 0
     - configuration updates applied in the core
   * - 0x0A
     - ``STATUS``
     - r
     - 0
     - configuration applied, core waiting for configuration

The interface document gives the exact behaviour of each register.


TAP and memory BIST
===================

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. Registers
shift least significant bit first, and ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - IR
     - Instruction
     - DR bits
     - Use
   * - 0001
     - ``IDCODE``
     - 32
     - 0x15350001, a placeholder, selected after Test-Logic-Reset
   * - 0010
     - ``MBIST_CONTROL``
     - 1
     - Update-DR with 1 starts memory BIST
   * - 0011
     - ``MBIST_STATUS``
     - 19
     - {fail, done, busy, cycles[15:0]}, captured in Capture-DR
   * - 1111
     - ``BYPASS``
     - 1
     - also every unused code

The IDCODE's manufacturer field (bits 11:1) is 0, which is not a JEDEC JEP106 code as IEEE
1149.1 requires. The chip's code is set in the ``IDCODE_VALUE`` parameter of ``snp_tap``
before the top is synthesized, because ``luxor_snp`` instantiates ``u_tap`` without an
override and has no parameter of its own. The testbench, the BIST gate simulation and the
four-state reset simulation each check the value against an ``IDCODE_VALUE`` of their own,
which must change with it. Otherwise the chip identifies itself through another TAP.

One controller tests all 14 SRAMs at once with March C- extended with back-to-back reads. A
run is started from the TAP or from the ring and may be started during traffic:

#. Load ``MBIST_CONTROL`` and shift 1 into its register, and Update-DR asks for the run. A second
   start within about six ``tck`` cycles is ignored. From the ring, write 1 to bit 0 of
   ``BIST_CONTROL``.
#. The block holds ``in_ready`` low, lets the snapshots in flight leave, runs 3,840 March
   cycles and initializes the SRAMs again.
#. Load ``MBIST_STATUS`` and poll it until done is 1 and busy is 0 (or read
   ``BIST_CONTROL``). Fail is 1 if any SRAM miscompared. ``cycles`` is the run's length.

A run through the TAP during traffic takes up to 6,908 ``clk`` cycles, against the 20,000 that
the specification allows. If the channelizer stops inside a snapshot or ``out_ready`` stays
low, the block ends the open snapshot short after 509 still cycles and runs anyway. Traffic
resumes by itself when ``in_ready`` rises after the run. The channelizer then goes on where
it stopped. The block takes the rest of the cut snapshot and drops it, and every later
snapshot comes out as sent. A TAP start made while ``rst_n`` is low is dropped, and
``MBIST_STATUS`` shows busy until status from after the reset has arrived.

Top run 84's results are in ``runs/handoff_bist.txt``, written by ``make handoff``. Its
gate simulation of both levels' final netlists together (``make handoff-bist``, the kit's cell
and SRAM models, zero delay) ran the March test through the TAP with the block idle in 4,119
cycles, with done 1, busy 0, fail 0 and every unit flag clear. In the sign-off's gate
simulations of the ``mbist`` run, which pair one level's final netlist with the other's RTL,
all eleven runs of each level pass, the longest, started during traffic, in 6,908 cycles.
Faults planted in the SRAM wrappers (stuck-at, transition, coupling and deceptive
read-destructive, in the basis, correlation and working memories) each make the run fail, 12
of 12 at the top and 8 of 8 in the partition (``runs/bist_faults.rst``).

Diagnosis is coarse. ``MBIST_STATUS`` and the ring give one fail bit for all 14 SRAMs. The
design keeps one flag for each partition, the OR of its two basis memories and its correlation
memory, and one for the Gram-Schmidt unit's two working memories, so a set flag names a group
of three or two macros, never one. These flags are internal and can be read only in
simulation. The per-macro compare registers are on the scan chains, but no unload procedure
to read them after a failing run has been written or simulated.


What was and was not checked
============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Checked, and what was left out
   * - LVS and DRC
     - LVS and DRC pass at both levels (partition in make signoff run 81, top run 84). The kit's SRAMs are black boxes at both
       levels, and the top takes the partition as a black box whose own check passed.
       Density was not checked. The hand-off GDS has not been through DRC or LVS as a
       whole.
   * - Timing model
     - read back with the abstract into an empty design, where it loads and its pins agree
       with the LEF's. Every signal port is timed at setup and hold on the boundary
       constraints in ``func``, ``shift`` and ``mbist`` at the slow, typical and fast corners
       and compared with the full netlist, and none is more than 1 ps optimistic
       (``runs/handoff_views.txt``). Each model is written in a session of its own corner.
       The reference is the top's netlist with the partitions' timing views, not flat
       timing, and only the boundary's loads and slews were tried. Within the block the top
       times the partitions by their own timing views, so the model rests on abstracts.
   * - Block timing
     - both levels meet setup and hold in every mode and corner at their own sign-off (top
       setup +0.247 ns, hold +0.077 ns, run 84; partition setup +0.144 ns, hold +0.019 ns,
       run 81).
       The sign-off times the cells with the flow platform's Liberty (revision 0.1.3), whose
       pin capacitance ranges are collapsed. The flow and flat timing read the kit's 0.1.4,
       where the margins are smaller (``runs/margins.rst``). Flat timing across the hierarchy
       meets setup by 0.001 ns (``sum_a1[17]`` inside each partition) and hold by 0.056 ns at
       the fast corner, and these are the margins to plan with. Under 0.1.4 the partition's
       own port budget misses hold by 0.011 ns at ``bist_enable`` in ``shift`` at the fast
       corner, where flat timing, with the top's BIST controller driving it, meets it.
   * - Insertion delay and skew
     - flat, at the slow and fast corners. Both are met.
   * - EM and IR
     - static, at 1.25 times the workload's power from the typical corner. The SRAMs'
       currents come from the kit's typical model, so these figures are estimates.
       The partition's grid passes (Metal1 48.1% of the bound at worst), as does the top's
       (Metal1 48.6%, TopMetal2 57.5%). The top's Metal1 figure depends on where the clock
       tree's legalization puts sibling buffers: two back to back across one rail near a via
       stack read 67.1% in release 1.1 (review row H5, ``runs/margins.rst``). A standard
       cell's own pin metal is listed, not judged.
       The clock trunks are within their EM bound at both levels (35.8% at worst, in the
       single cuts of ``clk_trunk_spine_net``) and routed at double width and spacing, with
       single-width tapers at pins of 3 um at most.
   * - SPEF
     - as sign-off extracted them, one file per level and corner. The partition's file is
       for one partition, placed four times
