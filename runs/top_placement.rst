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

The merge's order FIFO was then rebuilt as a shift register whose next values are computed
from registers, so that ``snap_out_valid`` reaches the registered ``snap_out_ready`` through 9
cells instead of about 27. Run 10 (commit fbc3986, partition views of run 9) reads -1.47 ns,
TNS -86.1 ns, with 36,675 cells. Every remaining failing path is inside the Gram-Schmidt
unit's complex MAC (``b_real -> qr_low``, ``b_imag -> qq_low``), where the 17 x 10 partial
products come out of synthesis about 30 gates deep. ABC maps them for area: the delay target
does not reach the mapping step of ``flow/abc.script``, and before buffering the mapper sees a
69 ns path through unbuffered control nets of the inverse square root, so every other path
looks uncritical. Splitting the products further in the RTL moved the path by only 0.1 to
0.3 ns and was reverted. The next run should fix the synthesis script first.

The floorplan check passes at the top except for the supply grid: ``check_power_grid`` reports
every shape below TopVia2 unconnected, although the via arrays between TopMetal2 and the
partitions' TopMetal1 straps are in the database. The cause is not found yet and the item is
open.
