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

Before a top database was at hand, the diode placement and the antenna stage with it were tried on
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
     - 72fae55bf74b9d940df51bfd9194852d

The rebuilt top (run 86)
========================

Top run 86 was built against partition run 86 with ``make BUILD=build/t86 BLOCKS=build/p86
luxor_snp-gds``: to its route stage in a clone of 753feeb, then from its first ECO round on in a
clone of 8c316e9, whose flow files are the same. The top's stages keep their pinned 8 threads.

- The antenna stage put 556 diodes at the inputs of the top's two memories. Detailed placement
  then moved the top's cells by 0.3 um on average and 63.6 um at most. Its repair put in 4
  diodes before the full reroute and 6 after it, and ``check_antennas`` then found none.
- By the flow's count the top ends at setup +0.05 ns (TNS 0) and hold +0.06 ns, against +0.07
  ns and +0.06 ns in run 85.
- Sign-off (``signoff_luxor_snp_run86.txt``): SIGNOFF PASS, 32 checks, setup +0.265 ns at
  ``u_merge.out_data[9]`` from ``out_ready``, hold +0.078 ns at the fast corner, DRC, LVS and
  the antenna check clean; the abstract is the committed one (``rebuilt``). Cell area 634,565
  um2 against run 85's 631,604.
- The own scripts all pass (14 steps, partition and top): flat timing setup +0.001 ns and hold
  +0.056 ns as in run 85, the flat clock report 3.069 ns of insertion delay and 0.546 ns of
  skew, the top's Metal1 EM 49.0%, the trunks, utilization, the floorplan and scan check and
  the scan flush through every chain.

The GDS antenna check on the top's ``final.gds`` (step ``luxor_snp-antenna-gds``, 3 threads, 32
minutes; ``antenna_gds_luxor_snp_run86.txt``) passes. No gate is over 220. Two gate polygons
read 203 on Metal4 against 200, which may stand up to 220; both are the A input of the
``sg13g2_buf_2`` ``wire23231`` in the top (net ``gs_request[2]``), found from their
coordinates in the final database. The memory input of run 85's fault,
``u_gram_schmidt.u_memory0.u_macro/A_ADDR[1]``, is not listed.

