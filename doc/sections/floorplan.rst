Floorplan
=========

The die holds two rows of two partitions with the spine between them. The north row
(``u_partition1`` west, ``u_partition3`` east) is placed R0 and the south row (``u_partition0``
west, ``u_partition2`` east) is mirrored MX, so every partition has its ports on the edge that
faces the spine and west stays west in both rows. The two columns are 39.84 um apart, and that
channel carries wires only. Standard cells of the top are placed in the spine alone, with the
two Gram-Schmidt working memories side by side in its middle.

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
   W in | distributor  TAP ring           GS registers           merge | out E
        |          [GS memory 0 (MX)]  gap  [GS memory 1 (MX)]            |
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

The two 64x64 Gram-Schmidt memories sit side by side in the middle of the spine's height,
mirrored (pins up), 240 um apart about the die's centre line (lower left corners at
(976.74, 1217.16) and (2001.54, 1217.16) um). The gap between them lies over the partitions'
snapshot pins at the centre of the die, where the snapshot buses cross the spine. Metal4 is
obstructed over both memories: their supply pins and obstructions leave gaps of about 3 um
there, which the global router counted as room, and the detailed router then shorted 740
wires against the pins and the grid's vias (run 39). The memories were first placed side by
side near the spine's south edge (runs 26 and 27, 28,882 and 4,207 overflows in the band below
them), then stacked in the middle of the spine with a channel between their pin rows (runs 31
to 40). Stacked, they sat right over the snapshot pins, and once Metal4 was closed over them
global routing ended with 12,147 overflows (run 40). In the row, 36 remain (run 41).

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

At the top, TopMetal2 straps of the same width and pitch run north-south over the whole die,
each laid over a partition strap of the same net with a via array along the overlap. In the spine
they reach the Metal1 rails by stacked vias and the working memories through Metal5 straps as in
the partition. A ring in the edge strips (6 um bands, 2 um apart, 4 um off the core) joins
the straps: its north and south sides are TopMetal1 bands under the strap ends, with via arrays
to every strap, and its west and east sides are TopMetal2. pdngen puts each ring side on the
layer of that direction, so TopMetal1 is recorded as horizontal while the grid is built. With
both layers vertical it drew only the west and east sides, which touched no strap, and the grid
check, which walks the net from one TopMetal2 node, started on that floating ring and reported
the whole grid cut off (run 39). Ten strap ends at those
edges are the supply taps, five on each edge, alternating VDD and VSS, so that five of each net
feed the grid. TopMetal1 is otherwise left to the top's signals, which run from Metal2 to
TopMetal1.

Checks
------

``make snp_partition-check-floorplan`` and ``make luxor_snp-check-floorplan`` run
``scripts/check_floorplan.tcl`` on the placed database, and ``make signoff`` runs it on the
final database of both levels. It checks the signal and supply layers
against the specification's limits, utilization, the keep-outs, memory and partition
orientation and position, the pin sides and groups, and every scan chain from its input to its
output.
