=================
Synthesis mapping
=================

Runs 11 to 17 changed only how Yosys and ABC map the logic, and were judged at placement (slow
corner, scan flops, 5% OCV, 0.21 ns uncertainty). The top read the partition views of run 9 in
every case.

Up to run 10 the front end elaborated each level flat, so ABC mapped one module per level. Its
required time then came from the deepest cone anywhere in the level, and every shorter cone
was area-recovered up to that depth. The top's Gram-Schmidt multipliers came out about 30 gates
deep for that reason. The front end now keeps the hierarchy, and each level names the modules
that stay separate mapping units (``KEEP_MODULES`` in the Makefile). A level may also ask for
Booth-encoded multipliers and adder trees (``ARITHMETIC``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Mapping units
     - Booth and adder trees
     - Cells after synthesis
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - 9
     - partition
     - one (flat)
     - no
     - 44,336
     - -0.37
     - -11.6
     - ``normalize_less -> u_reciprocal.value1``
   * - 11
     - partition
     - every module
     - no
     - 38,798
     - -0.95
     - -19.9
     - ``in_d -> u_complex_mac.sum_b1``
   * - 13
     - partition
     - sequencer and the rest
     - no
     - 43,535
     - -1.93
     - -110.4
     - ``u_complex_mac.start4 -> real_wide``
   * - 14
     - partition
     - sequencer and the rest
     - yes
     - 42,865
     - -1.10
     - -118.5
     - ``in_w -> u_complex_mac.shift1``
   * - 16
     - partition
     - one (flat)
     - yes
     - 43,424
     - -0.71
     - -38.9
     - ``gain_index -> u_complex_mac.shift1``
   * - 10
     - top
     - one (flat)
     - no
     - 33,763
     - -1.47
     - -86.1
     - ``u_cmac.b_imag -> qq_low``
   * - 12
     - top
     - every module
     - no
     - 29,324
     - -0.80
     - -23.8
     - ``u_cmac.a_imag -> qq_low``
   * - 15
     - top
     - every module
     - yes
     - 27,637
     - -0.50
     - -49.3
     - ``u_inverse_sqrt.phase -> factor1_real``
   * - 17
     - top
     - every module
     - yes
     - 27,772
     - -0.27
     - -1.3
     - ``u_partition2 -> scan_out[11]``

The partition is fastest flat: its critical paths cross from the sequencer into the MAC and the
reciprocal unit, and separate mapping units cut them. The top gains from separate units, since
its critical logic sits inside the Gram-Schmidt unit, and Booth multipliers take the remaining
multiplier paths out. Run 15 then showed the inverse square root's phase decode in front of a
37-bit normalizing shift. Run 17 selects the inner product into a register one phase ahead,
which leaves the top 0.27 ns short, on two scan outputs of the partitions and a few multiplier
bits. The partition stays flat without Booth multipliers.
