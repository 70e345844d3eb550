==========
Runs table
==========

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV derates and 0.21 ns setup
uncertainty, with scan flops and clock gates in the netlist. Placement runs have ideal clocks,
so their hold column is not meaningful yet. Global routing has not been run, so the overflow
column gives the placer's routability estimate (RC-weighted congestion) instead. DRC has not
been run on any database yet.

The RTL column names the commit, or the commits that a working tree lay between when the run
was made during the first session.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - partition
     - after 99b38c0, ripple adders
     - global placement
     - -6.37
     - -3,952
     - n/a
     - 1.187 est.
     - not run
     - 860,852
   * - 2
     - partition
     - after 99b38c0, Kogge-Stone adders
     - placement
     - -5.27
     - -3,186
     - -0.20
     - n/a
     - not run
     - 945,778 (57%)
   * - 3
     - partition
     - after 99b38c0, outline resized
     - placement
     - -3.27
     - -2,492
     - -0.30
     - 1.184 est.
     - not run
     - 925,694 (55%)
   * - 5b
     - partition
     - between f9dbfeb and 7ef7949
     - placement
     - -0.34
     - -18.1
     - -0.46
     - 1.147 est.
     - not run
     - 898,757 (53.8%)
   * - 9
     - partition
     - 057299e (second lowering of P, 39.84 um channel)
     - placement
     - -0.37
     - -11.6
     - -0.48
     - n/a
     - not run
     - 903,564 (54.1%)
   * - 7
     - top
     - after 99b38c0, views of run 3
     - placement
     - -1.70
     - -107.5
     - -0.52
     - 1.177 est.
     - not run
     - 7,319,738 die
   * - 8
     - top
     - top netlist as run 7, views of run 5b
     - placement
     - -1.90
     - -82.0
     - -0.53
     - 1.176 est.
     - not run
     - 7,317,433 die
   * - 10
     - top
     - fbc3986, views of run 9
     - placement
     - -1.47
     - -86.1
     - -0.55
     - n/a
     - not run
     - 7,319,852 die

Records: first synthesis (``first_synthesis.rst``), partition placement
(``partition_placement.rst``), top placement (``top_placement.rst``) and the bench
(``bench.rst``).
