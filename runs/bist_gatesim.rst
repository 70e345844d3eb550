================================================
Memory BIST on the final netlists of both levels
================================================

The sign-off gate simulation runs the ``mbist`` test on one level's final netlist at a time,
with the other level as RTL, and it flattens the top netlist and renames its nets. The BIST
status word then shows only the OR of all 14 compare flags, and which unit failed cannot be
read there. For the hand-off we therefore simulate the final netlists of both levels together
and read each fail flag that the design keeps by its net name in the top netlist.

``make handoff-bist`` (part of ``make handoff``) runs ``scripts/bist_gatesim.sh`` on the
netlists that the sign-off runs exported (``layout/final.v`` of each level). The script first
checks that each run's ``report.json`` lists the database given in ``BUILD`` and ``BLOCKS``
with the same SHA-256. It builds ``tests/bist/bist_gatesim_tb.sv`` with Verilator against the
kit's standard-cell models (with the ``$recrem`` workaround of the scan flush) and the kit's
SRAM models, read from the kit. The testbench resets all three domains for 400 ns, waits for
``in_ready``, reads IDCODE, loads ``MBIST_CONTROL`` with 1 and polls ``MBIST_STATUS`` until done
is 1 and busy is 0. The snapshot ports and the ring stay idle. The report adds the sign-off
runs' own BIST figures and goes to ``runs/handoff_bist.txt``.

Results on run 68
=================

The final netlists of partition run 66 and top run 67, as exported by make signoff run 68:

.. code-block:: text

   bist cycles 4119
   bist done 1
   bist busy 0
   bist fail 0
   flag partition_bist_fail[0] 0
   ...
   flag gram_schmidt_bist_fail 0
   PASS bist_gatesim_tb: memory BIST passed in 4119 clk cycles

The run starts with the block idle, so it matches the 4,119 cycles of the ``mbist`` test's run
that starts with nothing to drain. The sign-off gate simulations' longest run, which starts
during traffic, took 6,908 cycles at both levels, and their faults checks caught 12 of 12
planted faults at the top and 8 of 8 in the partition.

With two Verilator threads the build took 412 to 466 s and the simulation 16 to 19 s over the
script's four runs (the two below and two of ``make handoff-bist``, which took 7 min 26 s and
8 min 3 s in all).

Stuck cells
===========

To see the check fail, the script's ``--stuck-bit MODEL:WORD:BIT:VALUE:INSTANCE`` option
writes a scratch copy of one kit SRAM model into the run's own folder. In that copy, bit BIT of
word WORD reads VALUE in every instance whose hierarchical name holds INSTANCE. Make never
passes the option. We ran it twice, on the cells of the ``matrix_stuck_at_1`` and
``working_stuck_at_1`` fault entries:

.. list-table::
   :header-rows: 1

   * - Run
     - fail
     - ``partition_bist_fail[3:0]``
     - ``gram_schmidt_bist_fail``
     - Script
   * - good macros
     - 0
     - 0000
     - 0
     - PASS
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist:195:40:1:u_partition2``
     - 1
     - 0100
     - 0
     - FAIL
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist:46:9:1:u_memory1``
     - 1
     - 0000
     - 1
     - FAIL

Both failing runs took the same 4,119 cycles. The script ended with
``FAIL bist_gatesim: the gate simulation did not pass``.

Diagnosis limit
===============

A partition's flag is registered from the OR of the compare flags of its two basis memories
and its inverse-correlation memory, and the Gram-Schmidt unit's flag is the OR of its two
working memories' compare flags. A set flag therefore names a group of three macros, or of two,
and not the failing macro. Neither the status word nor the ring shows more.

What was not checked
====================

The simulation has zero delay, so it shows function only, and timing rests on sign-off's
static timing. Verilator has two states, so no unknown value can show. Only a run started
through the TAP with the block idle was simulated, not one started from the ring or during
traffic. The stuck cell is a read-side stuck-at fault; the other fault models are covered in
RTL by the sign-off faults check.
