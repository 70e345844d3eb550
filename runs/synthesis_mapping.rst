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

Partition run 50: the MAC's arithmetic as mapping units
=======================================================

Partition run 43 missed setup on two stages of the complex MAC at sign-off: 0.84 ns from a
basis read register through the operand select into the operand sum ``sum_a1``, and 0.29 ns
from ``a_real1`` into the partial product ``second_high2``. In the flat netlist the operand sum
was a ripple of about 20 gates behind the select. ABC took the level's deepest cone (the MAC's
48-bit saturating accumulate, 6.87 ns unplaced at the slow corner) as its required time and
area-recovered every other cone up to it, so the operand sum, which synthesis had built as a
Kogge-Stone tree, came out of mapping as a chain of about 20 gates and left no room for the wires
from the basis channel. A delay target for ``map`` did not help: the accumulate cannot meet a tighter one, and
ABC then keeps the level's best delay as the target.

The partition now names two mapping units by the source lines of their operators
(``MAPPING_UNITS`` in the Makefile): the MAC's operand sums and its six partial products. The
synthesis script moves their cells into modules of their own before mapping, so each is
relaxed only up to its own deepest cone, and flattens them back afterwards. The partition also
asks for Booth multipliers now. Slack of the unplaced netlists at the slow corner, with an ideal
clock and no wires (OpenSTA on the synthesized netlist):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Run 43 synthesis (ns)
     - Run 50 synthesis (ns)
   * - ``u_complex_mac.sum_a1[17]``
     - 1.233
     - 2.469
   * - ``u_complex_mac.second_high2[25]``
     - 0.934
     - 1.466
   * - ``u_complex_mac.acc_imag[40]``
     - 0.063
     - 1.087
   * - ``sequencer_matrix_data[35]``
     - 0.526
     - 0.670
   * - worst of the level
     - 0.063
     - 0.670
   * - cells, cell area
     - 44,471, 584,240 um2
     - 43,466, 578,606 um2
