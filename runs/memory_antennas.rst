===================================
Antenna diodes at the memory inputs
===================================

The fault
=========

Sign-off's antenna check runs ``check_antennas``, which sees a macro only as its LEF states it.
A memory's LEF gives each input pin its gate area and the pin's own Metal2 piece, not the
memory's wire from the pin to its gates, which takes up to 41% of the limit. The kit's own
antenna deck counts any driver or diode on a net as protection at every layer, however high the
metal that joins it. A stricter copy of that deck, in which a gate is protected on a layer only
by diffusion that the metal up to that layer joins, finds one gate net over the limit in the top
GDS of make signoff run 85 (``make_signoff_run85.rst``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Ratio, summed over Metal1 to Metal5, over the gate area
     - Limit
   * - ``u_gram_schmidt.u_memory0.u_macro/A_ADDR[1]``
     - ``net21866``
     - 241
     - 200

That figure is the deck's on run 85's GDS; it was not measured again here, since run 85's build
folder is gone. No other net of that GDS, the partitions' included, was reported as breaking
the rule.

The change
==========

- ``flow/block_antennas.tcl``, ``place_memory_antennas``: an ``sg13g2_antennanp`` goes in the
  row just outside the 4 um halo in front of each input pin of each memory, clock and constant
  inputs too, and detailed placement legalizes the diodes into the free sites nearest the pins.
  The top's antenna stage (``flow/antenna.tcl``) calls it before its antenna repair and full
  reroute, where ``luxor_snp_MEMORY_ANTENNAS`` is set. The partition's is empty, so the
  partition is built as before.
- ``scripts/antenna_gds.sh`` and ``scripts/antenna_report.py``: the stricter copy of the deck,
  made from the kit's deck at run time with four edits that the script checks, run on the top's
  GDS (step ``luxor_snp-antenna-gds`` of ``make signoff``, ``make antenna-gds``). A gate over
  220 fails; one between 200 and 220 is listed and may stand, as the sign-off tool's closing
  notes (ihp-sg13g2) allow for this copy of the deck.
- ``make ci-antenna-gds`` (part of ``make ci``): the check fails on a test layout with one gate
  under a Metal2 plate of 20 um2 (ratio 310 on Metal2) and passes once a contacted diffusion of
  0.36 um2 joins the net on Metal1 (``tests/antenna/layouts.py``).

Trial on the partition
======================

No top database was at hand, so the diode placement and the antenna stage with it were tried on
the partition's routed database of run 86 (``6_route.odb``, commit 7d2435f), in a scratch
folder, with ``MEMORY_ANTENNAS=1`` and 4 threads (experiment p86a, not a product):

- 782 diodes at the inputs of the partition's three memories. Detailed placement moved 49,350
  cells by 0.2 um on average and 29.8 um at most. The same placement on the partition's
  clock-tree database (``5_cts.odb``) put every diode within 34 um of its pin, half of them
  within 19 um (Manhattan distance).
- The stage's repair then found 6 nets over ``check_antennas``'s limit with its 20% margin and
  put in 6 diodes; after the full reroute ``check_antennas`` found 4 and one further pass left
  none. The stage ended without error.

That shows that the procedure runs and routes; it does not show the top's result.

The GDS check on the partition
==============================

``scripts/antenna_gds.sh`` on partition run 86's ``final.gds`` (top cell ``snp_partition``,
3 threads, 16 minutes; the partition with no diodes of its own at its memory
inputs): the deck read 1.6 million gate polygons and 3.4 million Metal1 shapes, and found no
gate over 200 (``antenna_report: PASS``). The partition's inputs end at its edge there, so the
top's wires into them are not counted; the top's GDS check counts them.

Partition run 86's sign-off (step ``snp_partition-signoff``, 4 threads, 65 minutes) gives
SIGNOFF PASS with the same 14 figures as run 85 (setup +0.144 ns, hold +0.019 ns;
``signoff_snp_partition_run86.txt``), so ``signoff.csv`` is unchanged.

Partition run 86's files, for comparison with later rebuilds (md5):

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - ``final.odb``
     - 395cdd5d508bb67058db84764c2abd8e
   * - ``views/snp_partition.lef``
     - afd70838533e37e36eb93694375ae1c4
   * - ``views/snp_partition.slow.lib``
     - 18c95b73753ba13517ea41837adc90a0
   * - ``views/snp_partition.fast.lib``
     - e0574e7c114d5910ca7e05253e2b1b6e
   * - ``views/snp_partition.typ.lib``
     - 72fae55bf74b9d940df51bfd9194852d The top has
not been rebuilt with the diodes, and neither the top's timing with them nor the GDS check of a
rebuilt top has been run.
