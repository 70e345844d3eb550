Floorplan
=========

The die holds two rows of two partitions with the spine between them. The north row
(``u_partition1`` west, ``u_partition3`` east) is placed R0 and the south row (``u_partition0``
west, ``u_partition2`` east) is mirrored MX, so every partition has its ports on the edge that
faces the spine and west stays west in both rows. The two columns are 39.84 um apart, and that
channel carries wires only. Standard cells of the top are placed in the spine alone, with the
two Gram-Schmidt working memories stacked at its west end, pin rows facing.

::

            north edge: ring band, 5 supply taps on TopMetal2
   +-------------------------------+  +-------------------------------+
   | u_partition1 (R0)             |  | u_partition3 (R0)             |
   | [basis 0      ][correlation ] |  |                               |
   |   read registers and CMAC     |  |                               |
   | [basis 1 (MX) ]               |  |                               |
   | datapath, snapshot buffer     |  |                               |
   | in ...  Gram-Schmidt clk BIST ... out                             |
   +-------------------------------+--+-------------------------------+
   W in | distributor [GS memory 1 (R0)]  CMAC  inverse sqrt  ring  merge | out E
        |             [ read registers ]                                |
        |             [GS memory 0 (MX)]  TAP, BIST, configuration      |
   +-------------------------------+--+-------------------------------+
   | u_partition0 (MX), ports up   |  | u_partition2 (MX)             |
   +-------------------------------+  +-------------------------------+
       south edge: ring band, 5 taps; clk, rst_n, ring, TAP, scan at the channel

Every size below is derived from the first synthesis of the partition and of the top. The
scripts take the partition's size from its LEF at the top, so the outline is changed in one
place (``flow/snp_partition.floorplan.tcl``).

Partition
---------

The first synthesis of ``snp_partition`` (``SNAPSHOT_DEPTH`` = 1 as set in the RTL) gave
34,610 cells once the synthesis buffers are removed, 545,900 um\ :sup:`2` of standard cells with
the scan flops in place. The three memories take 257,211 um\ :sup:`2`
(two of 784.48 x 118.78 um and one of 596.48 x 118.78 um). Timing repair and the clock tree add
12 to 15% to the cell area, so the final database holds about 620,000 um\ :sup:`2` of cells, and
53% utilization needs a core of (620,000 + 257,211) / 0.53 = 1,655,000 um\ :sup:`2`.

The first basis memory and the inverse-correlation memory sit side by side along the far edge
and need 1,389 um with an 8 um gap, which sets the least width. The first outline, 1,734.24 x
963.90 um (3,613 sites by 255 rows), ended at 59.2% on the final database of run 35, because
the repairs at global route and in the ECO round add about 8% to the cell area after
placement. The partition is now 1,860.96 um wide (3,877 sites) and 1,005.48 um high (266
rows), a core of 1,871,171 um\ :sup:`2`. With the 39.84 um channel (within the 40 um of the
specification) the column pitch at the top is 1,900.80 um, exactly 30 pitches of the
63.36 um supply straps, and the die stays near 3:2. Run 40 placed at 49% and ended at 53%
(993,081 um\ :sup:`2` of cells and memories, flow count).

.. list-table:: Partition memories (partition coordinates, spine edge at y = 0)
   :header-rows: 1

   * - Memory
     - Orientation
     - Lower left (um)
     - Rule
   * - first basis memory (256x64)
     - R0
     - (96.42, 886.70)
     - flush with the far edge, 96 um from the west edge, pins down towards the datapath
   * - inverse-correlation memory (256x48)
     - R0
     - (888.90, 886.70)
     - beside the first basis memory, flush with the far edge
   * - second basis memory (256x64)
     - MX
     - (96.42, 587.92)
     - below the first, pins up, 180 um channel between the pin rows

The channel between the two basis memories holds their read registers and the complex
multiply-accumulate, which read both memories in the same cycle. A 96 um passage is left
between the memories and the west edge, so that the channel is open at both ends. Flush with
the edge (up to run 35), every wire and clock branch between the channel and the logic south of
the second basis memory ran round its east end: the read registers were clocked 0.9 ns late
and hold buffers south of the memory drove 390 fF into the channel. The plan asks for at least
130 um there. At 140 um the global router left 902 overflows in it after 50 rounds, so the
channel is 180 um wide and a soft placement blockage keeps the global placer out of its
middle 100 um: the read registers line both pin rows and the wires between them have room
(no overflow, run 23). Each read-data register that is the only load of a memory output is
placed in the rows just outside the memory's pin edge, nearest its pin, and held there through
global placement (``flow/read_registers.tcl``, at both levels): the timing-driven placer had
pulled the second basis memory's registers to the far side of the memory, up to 420 um away,
and the memory drove up to 499 fF against its 64 fF limit (run 24). The memories are found by their masters (basis memories in name order), and the
x positions are snapped to the Metal2 tracks by the placer. Rows are cut with a 4 um keep-out
round every memory.

All signal ports are on the spine edge (Metal4, 2.4 um apart within a group). The snapshot input
sits at the west end (x from 10 to 185 um), configuration and the Gram-Schmidt port left of the
centre, the clock pin at the centre, BIST, initialization, reset and scan right of it, and the
snapshot output at the east end. Every data port is registered next to its pin.

Top
---

The die is 3,761.76 um wide and 2,502.36 um high, a ratio of 1.50. From south to north it holds
an 18.90 um edge strip, the south row (1,005.48 um), the spine (120 rows, 453.60 um), the north
row and the north edge strip. The edge strips carry the supply ring and nothing else.

The first synthesis of the top gave 26,421 cells and 440,500 um\ :sup:`2` of standard cells with
scan flops, twice the first estimate of 13,000 cells. A spine of 250 um, as first planned, was 72% full at
the first global placement, and one of 87 rows overflowed global routing by 166,028 (61% of the
rows filled, run 25), so the spine was made 117 rows high. It now has 120 rows, which are 63
global-route cells of 7.2 um: the global router's grid starts on the south partitions' north
edge, so both partition rows' edges fall on cell boundaries. With the default grid that edge
cut the cells holding the partitions' pins in half, their room counted as zero, and the router
ran 154 wires through the partitions' edge (run 39).

The two 64x64 Gram-Schmidt memories (784.48 x 64.36 um each) are stacked at the west end of
the spine, lower left corners at (216.0, 1141.56) and (216.0, 1296.64) um. The south one is
mirrored (pins up) and the north one is not (pins down), so their pin rows face each other
across a channel of 24 rows (90.72 um). The channel holds the read-data registers at the pins,
as the partition's basis channel does. Both memories are read in the same cycle by the CMAC,
whose first stage takes a bit of each, so the design wants the CMAC on one side of the memories
and their data near it. The stack leaves 31 rows above and below it, where the snapshot buses
and the distributor's cells pass, and it keeps clear of the x ranges where the snapshot buses
cross the spine to the partitions' pins (10 to 185, 1,678 to 2,086 and 3,579 to 3,750 um).

Three arrangements were judged at global route with the same flow (partition views of run 41):

.. list-table:: Working memory arrangements at global route
   :header-rows: 1

   * - Arrangement
     - Run
     - Setup at global route
     - Overflow
   * - side by side mid-spine, 240 um apart, pins up
     - 48
     - -5.15 ns
     - 60
   * - stacked west of the centre (x 880 um), channel of 24 rows
     - 44
     - -2.36 ns
     - 2,858
   * - stacked at the west end (x 216 um), channel of 24 rows
     - 47
     - -1.41 ns
     - 103

Side by side, the placer spread the CMAC over both sides of the memories, and its nets ran
round them. Stacked west of the centre, it still wrapped round the stack, and the nets crossing
the memories overflowed over them, where only Metal5 runs east to west. At the west end it lies
east of the stack only. A placement region for the CMAC and the inverse square root was tried
as well: the global placer diverged in the region in three runs (43, 45 and 46, up to -10 ns), so
the flow uses none. Metal4 is obstructed over both memories: their supply pins and
obstructions leave gaps of about 3 um there, which the global router counted as room, and the
detailed router then shorted 740 wires against the pins and the grid's vias (run 39).

The top reads the partition as an abstract written from its routed database. Every layer from
Metal1 to TopMetal1 is occupied inside the partition, so the abstract blocks each of them over
the whole outline. OpenROAD's abstract writer bloats that obstruction by 0.63 um past the
outline, over the pins, and the top's detailed router then found no access point on the first
signal pin of the abstract (DRT-0073 on ``scan_out[0]``, runs 31 and 35). The flow clips the
obstruction to the outline on Metal2 and above, where the pins lie on Metal4 and no partition
wire leaves the outline. Metal1 keeps it, since the row rails reach 0.22 um past the edge.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``in_*``
     - west, across the spine, 2.94 um apart
     - Metal3
   * - ``out_*``
     - east, across the spine, 2.94 um apart
     - Metal3
   * - ``clk`` (centre), ``rst_n``, ``ring_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``scan_*``, ``test_mode``
     - south, inside the centre channel, 0.48 um apart
     - Metal2 and Metal4 alternately

Power grid
----------

Layer directions follow the technology LEF, except that the top's database records TopMetal2 as
vertical, because pdngen lays straps and the grid check models them along a layer's direction.

In the partition, TopMetal1 straps 6 um wide run north-south at a 63.36 um pitch (VDD centred at
12 um, VSS half a pitch further) and are the partition's supply pins. Stacked vias join them to
the Metal1 rails. Over each memory, horizontal Metal5 straps (3 um wide, 20 um pitch) cross the
memory's vertical Metal4 supply pins and join the TopMetal1 straps above. Signals use Metal2 to
Metal5.

At the top, TopMetal2 straps of the same width and pitch run north-south across the core,
each laid over a partition strap of the same net with a via array along the overlap. In the
spine they reach the Metal1 rails by stacked vias and the working memories through Metal5
straps as in the partition. TopMetal1 is otherwise left to the top's signals, which run from
Metal2 to TopMetal1.

The 18.9 um strips between the partitions and the north and south edges hold the ring and the
ten supply taps, five on each edge, alternating VDD and VSS. The ring is one band of each net
along each of these edges. The VDD band lies on TopMetal2 at the die edge and the VDD straps run
into it. The VSS band lies on TopMetal1, under the VDD band and beyond it, and the VSS straps stop
short of the VDD band and drop onto it through via arrays. Each tap sits midway between two
straps of its net, where a strap of the other net would end, so that its current divides both
ways along the band before it enters a strap. Over a VSS tap the VDD strap ends at the core's
edge instead of in the band. The north edge is the mirror image of the south edge.

.. list-table:: Edge strip, distances from the die edge
   :header-rows: 1

   * - Shape
     - Layer
     - Extent
     - Joined to
   * - VDD band
     - TopMetal2
     - 0 to 10.5 um, the die's width, broken by a 30 um gap at each VSS tap
     - each VDD strap, directly
   * - VSS band
     - TopMetal1
     - 1.0 to 16.5 um, the die's width
     - each VSS strap, 2 x 10 TopVia2 cuts from 12.5 to 16.5 um
   * - VDD tap
     - TopMetal2
     - pin of 24 x 10.5 um on the VDD band
     - VDD band
   * - VSS tap
     - TopMetal2
     - pad and pin of 24 x 10.5 um in a gap of the VDD band
     - VSS band, 4 x 12 TopVia2 cuts
   * - strap ends
     - TopMetal2
     - 20 um wide, from the band (VSS: from 12.5 um) to 40 um past the partitions' edge
     - the 6 um strap above

The sizes come from the current at 1.25 times the workload power of 331.7 mW (run 42), taken at
the slow corner's 1.08 V, which is 384 mA a net. The sign-off current files are solved at
1.2 V (345 mA), so the EM script sees 10% less. Each edge feeds about the half of the die next
to it, 192 mA a net, and on the edge where a net has two taps each tap carries 96 mA (run 42
measured 85 mA at 1.2 V, which is 95 mA at 1.08 V). The bounds are 0.42 of the technology LEF's
``DCCURRENTDENSITY``: 6.72 mA/um on TopMetal2, 6.3 mA/um on TopMetal1 and 4.2 mA a TopVia2 cut.

* A tap carries its whole current across the die edge, so it needs 96 / 6.72 = 14.3 um of
  TopMetal2, and 20.4 um to stay at 70% of the bound. The taps are 24 um wide.
* The band takes at most half of a tap each way, 48 mA. The VDD band needs 7.1 um of TopMetal2
  and has 10.5 um (68% of the bound), and the VSS band needs 7.6 um of TopMetal1 and has
  15.5 um (49%).
* A strap end takes at most the half of a tap that reaches it, 48 mA. At 20 um it is at 36% of
  its bound, and the 20 cuts of a VSS strap end at 57%. The 48 cuts under a VSS tap carry its
  96 mA at 48%.
* Where a strap end enters a partition, the partition's 6 um TopMetal1 strap under it takes part
  of the current, and it cannot be widened from the top. The strap end therefore stays 20 um
  wide for 40 um past the partitions' edge, so that TopMetal2 carries most of the current there.

The strip sets the band widths. The TopMetal1 band stays 1.64 um clear of the partitions'
TopMetal1 pins, which reach 0.63 um past their outline, so it ends at 16.5 um. The VSS strap ends
keep 2 um of TopMetal2 spacing from the VDD band and so have 4 um of the TopMetal1 band below
them, which is two rows of cuts at the 1.96 um cut pitch with 0.5 um enclosure. The VDD band
gets the 10.5 um that remain, and it is the most heavily loaded shape of the grid. Every shape
stays under 35 um in width, below the size at which TopMetal2 and TopMetal1 need slits.

Up to run 42 the taps were the 6 um ends of ten straps, and the ring was two 6 um TopMetal1
bands with 3 x 3 cuts to every strap. A tap's current went almost whole into its own strap: the
EM script found 85 mA in a 6 um strap end at the south tap at x 3,401.76 um (211% of the bound)
and 46 mA in the partition's TopMetal1 strap under a north tap (122%), while the ring's 3 x 3
cuts at the taps carried only 17 mA. That ring also had TopMetal2 west and east sides, which
carried at most 0.13 mA. The partitions and the spine already join the two edges, so the ring
has no west or east sides now.

``make grid-estimate`` (``scripts/grid_estimate.tcl``) rebuilds the top's grid with this script
on a routed database, solves both nets with a sign-off run's instance power and the technology
LEF's resistances, and runs the EM script on the result. On run 42's routed database with run
42's own grid it gives the sign-off figures (TopMetal2 211.2%, TopMetal1 121.9%, drops 0.55% and
0.62%), and with the present grid the figures below. They are estimates until a top run is
routed and signed off with this grid.

.. list-table:: Estimated supply current at 1.25 times the workload (run 42's database and power)
   :header-rows: 1

   * - Shape
     - Worst current (mA)
     - Use of the bound
     - Run 42's grid
   * - VDD band beside a tap (10.5 um)
     - 39.8
     - 56.3%
     - ring 24.6% (6 um TopMetal1)
   * - VSS band under a tap (15.5 um)
     - 40.6
     - 41.6%
     - ring 24.6%
   * - strap end (20 um)
     - 39.3
     - 29.3%
     - 211.2% (6 um tap strap end)
   * - partition TopMetal1 strap at the edge (6 um)
     - 17.2
     - 45.5%
     - 121.9%
   * - 6 um TopMetal2 strap over a partition, near its edge
     - 3.1
     - 7.8%
     - 122.1%
   * - cuts under a VSS tap (48)
     - 75.6
     - 37.5%
     - 45.1% (9 cuts)
   * - cuts under a VSS strap end (20)
     - 19.0
     - 22.6%
     - 13.2% (9 cuts)
   * - static drop, VDD and VSS
     - 
     - 0.26% and 0.60% (limit 1.1%)
     - 0.55% and 0.62%

At the 1.08 V design current every figure is 11% higher, the VDD band at 62.6%. TopMetal2
carries no signal, so the wider straps take no routing resource. On TopMetal1 the VSS band
covers 82% of the edge strips against 63% for the two old bands; the strips were already kept
for the ring, and the south pins enter under it on Metal2 and Metal4. The wider strap ends
lie over the partitions, whose TopMetal1 is their own, and over the centre channel on
TopMetal2 alone, with no stacked vias, so no TopMetal1 track is lost. The die keeps its outline
of 3,761.76 x 2,502.36 um.

Checks
------

``make snp_partition-check-floorplan`` and ``make luxor_snp-check-floorplan`` run
``scripts/check_floorplan.tcl`` on the placed database, and ``make signoff`` runs it on the
final database of both levels. It checks the signal and supply layers
against the specification's limits, utilization, the keep-outs, memory and partition
orientation and position, the pin sides and groups, and every scan chain from its input to its
output.
