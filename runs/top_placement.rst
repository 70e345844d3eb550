=============
Top placement
=============

The top was placed with the partition as a hardened block, read from its LEF abstract and
one timing view per corner written from the partition's placed database.

The first top placement (run 6) filled the 250 um spine of the plan to 72%, so the spine was
widened to 87 rows (328.86 um) and the die became 3,507.84 x 2,294.46 um (ratio 1.53). Run 8
reads 54.9% in the spine.

Run 8 misses by 1.90 ns::

    worst slack max -1.90
    tns max -81.97

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - ``u_gram_schmidt.u_cmac.b_imag -> qq_low``
     - -1.90
     - 18x18 product and its sum in one stage (8.3 ns arrival)
   * - ``u_partition0/snap_out_valid -> snap_out_ready``
     - -1.02
     - about 25 levels of merge order logic plus 1.9 ns of wire across the spine after the
       partition's 1.0 ns clock-to-output

Both causes are in the RTL, and placement repair recovers only a few hundred picoseconds.

The floorplan check passes at the top except for the supply grid: ``check_power_grid`` reports
every shape below TopVia2 unconnected, although the via arrays between TopMetal2 and the
partitions' TopMetal1 straps are in the database. The cause is not found yet and the item is
open.
