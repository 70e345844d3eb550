=======================
Memory BIST fault tests
=======================

The BIST bench run (``mbist``) showed only that good memories pass. To see it fail on bad
ones, we planted the four fault models of the specification's Fault coverage part in each
SRAM wrapper type, as the twelve patches in ``tests/faults/`` (written by
``tests/faults/make_memory_faults.py``). Each patch keeps a model of one faulty cell beside
the macro, follows the BIST writes and reads of its word, and replaces that bit of the read
register's input with the cell's value while ``bist_enable`` is high. A patch changes the
wrapper module, so every instance of that wrapper carries the fault: the eight basis
memories, the four correlation memories or the two working memories.

Each patch is a ``[[fault]]`` entry with ``fails = "bench:run/test=mbist"``, all twelve in
the top's configuration and the eight basis and correlation faults in the partition's, whose
bench also runs ``mbist``. Both were run with ``signoff run ... --only bench,faults -j 3`` on
the RTL of 9cd46bb and the configuration of 9d942f2:

.. code-block:: text

   luxor_snp      PASS  bench   17 of 17 items passed, 20 s
                  PASS  faults  12 of 12 items passed, 174 s
   snp_partition  PASS  bench   15 of 15 items passed, 19 s
                  PASS  faults   8 of  8 items passed, 124 s
   pass basis_deceptive_read_destructive: caught by bench:run/test=mbist: BENCH FAIL: mbist:
        memory BIST reports a failure (107055.905 ns, clk cycle 14989)

.. list-table::
   :header-rows: 1

   * - Fault entry
     - Memory
     - Top
     - Partition
   * - ``basis_stuck_at_0``
     - ``snp_sram_256x64``, word 90, bit 17
     - caught
     - caught
   * - ``basis_transition_up``
     - same cell
     - caught
     - caught
   * - ``basis_coupling_idempotent``
     - same cell, aggressor word 91
     - caught
     - caught
   * - ``basis_deceptive_read_destructive``
     - same cell
     - caught
     - caught
   * - ``matrix_stuck_at_1``
     - ``snp_sram_256x48``, word 195, bit 40
     - caught
     - caught
   * - ``matrix_transition_down``
     - same cell
     - caught
     - caught
   * - ``matrix_coupling_inversion``
     - same cell, aggressor word 194
     - caught
     - caught
   * - ``matrix_deceptive_read_destructive``
     - same cell
     - caught
     - caught
   * - ``working_stuck_at_1``
     - ``snp_sram_64x64``, word 46, bit 9
     - caught
     - not listed
   * - ``working_transition_down``
     - same cell
     - caught
     - not listed
   * - ``working_coupling_idempotent``
     - same cell, aggressor word 47
     - caught
     - not listed
   * - ``working_deceptive_read_destructive``
     - same cell
     - caught
     - not listed

Every entry fails on the first of the eleven BIST runs in ``mbist``, with "memory BIST
reports a failure", and no entry is a miss. The working memories are outside the partition,
so their faults are listed only at the top.

Two checks of the patches themselves were simulated outside the sign-off configuration and
are not kept. With a message printed at each wrapper's first mismatch, every fault was first
seen in the element and read that the specification's table gives, and the deceptive faults
one cycle after the stuck-at fault of the same cell, on the second read of the pair. With the
fault's cell made healthy but the rest of the patch kept, the ``mbist`` run passed, so the
patch alone does not fail it. We also ran the twelve patches against a controller whose
second read of each pair was left idle, which is plain March C- in the same cycle count. The
three deceptive read destructive faults then passed the ``mbist`` run and the other nine
still failed, as the specification expects.

The faults act on BIST accesses alone. A cell fault that also corrupted the functional
traffic of the same run could fail it through the output stream before the BIST status is
read, and would then show nothing about the BIST.
