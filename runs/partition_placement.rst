=====================
Partition placement
=====================

The partition went from a miss of 6.4 ns to -0.34 ns at placement in five runs. The cause was
logic depth in synthesis and in the RTL, not wires.

Ripple adders (run 1)
=====================

The first global placement missed by 6.37 ns. The worst path was the 48-bit accumulate of the
complex MAC, ``u_complex_mac.imag4 -> imag_wide``, at 12.7 ns: Yosys maps ``+`` to a ripple
carry unless told otherwise. Synthesis now maps adders to Kogge-Stone trees
(``-extra-map +/choices/kogge-stone.v``).

Buffer chains from repair (run 2)
=================================

With fast adders global placement read -4.07 ns, but placement read -5.27 ns after repair.
The report showed about fifty ``rebuffer*`` cells of ``sg13g2_buf_1`` in series on one side
path, 5 ns of the path::

    u_sequencer.result_kind[0]_reg/Q ...
    rebuffer30069/X (sg13g2_buf_1) ... rebuffer30022/X (sg13g2_buf_1)
    u_sequencer.y_value[1][14]_reg/D      -5.27 slack (VIOLATED)

The place stage now removes such chains by name after repair (643 cells in run 3).

RTL depth (runs 3 to 5b)
========================

Run 3 on a resized outline still missed by 3.27 ns, with 1,327 failing endpoints::

    [INFO RSZ-0094] Found 1327 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -3.27

The worst paths had 30 to 45 gate levels: the product alignment shift, a wide add, saturation
detect and a result mux in one cycle (``normalize_shift -> g_value, h_value``), and decoded
state driving wide operand muxes (``channel -> matrix_operand``, ``result_kind -> y_value``).
The sequencer now registers its decoded selects a cycle early and the alignment is split over
two stages, inside the slack of the 272-cycle budget. The bench and the partition check stayed
bit-exact with the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Utilization
   * - 3
     - placement
     - -3.27
     - -2,492
     - 1,327
     - 55%
   * - 5b
     - placement
     - -0.34
     - -18.1
     - 914 before repair
     - 53.8%

Run 5b meets the placement target of -0.36 ns with 20 ps to spare. Its worst path is
``u_complex_mac.negate4_reg -> imag_wide``, where the negate control fans out through a buffer
(0.75 ns) ahead of the add and saturation. The RTL of run 5b was a working tree between commits
f9dbfeb and 7ef7949, and the committed RTL has changed since, so the figure has to be made again
on the committed RTL.

Run 9 repeats the placement on commit 057299e, which adds the second lowering of P from the
computed y^H h and widens the partition by one site for the 39.84 um channel. It reads
-0.37 ns (TNS -11.6 ns, 25 endpoints before the last repair pass, 45,778 cells), 10 ps outside
the placement target. The new worst path is the one the numerics change added, from the
normalizer's registered shift into the reciprocal's first Newton-Raphson operand
(``normalize_less -> u_reciprocal.value1``, 46 levels). It needs one more register stage
ahead of the reciprocal, and the schedule still has eight spare cycles for it.

Not checked yet: clock tree, routing, hold, antennas, IR and EM. The floorplan and scan check
passes on run 5b: four chains of 1,027 and 1,028 flops on ``clk``, macros R0, R0 and MX with a
140 um channel, pins on the south edge, 53.8% utilization.
