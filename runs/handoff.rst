=====================================
Hand-off views from runs 41 and 42
=====================================

We built the hand-off rule and ran it on the latest results: top run 42 with partition run 41
and their sign-off runs (``make -j3 THREADS=1 handoff BLOCKS=... SIGNOFF_RUNS=...``). It takes
4 min 52 s from an empty ``build/handoff``, about 1.5 min of it for the nine timing models and
nine boundary constraint files, 30 s for the GDS and 3 min for the reports, which run one after
another (two EM runs of about a minute each, two trunk runs, the IR sum and the flat clock
report). The views take 369 MB, mostly the GDS (100 MB) and the six SPEF files.

Two things in the existing results had to be worked around.

The top's ``final.gds`` is not a clean hand-off GDS. The flow's stream-out reads the standard
cells, the SRAMs and the partition's own stream-out into one layout, and KLayout joins cells of
the same name. Compared with the partition's stream-out, 177 of the cells under the partition
differ in the top's: the standard cells hold their shapes twice, three via cells of the
partition's grid also carry the shapes of the top's vias of the same name, and the SRAM leaf
cells of the 64-word and 256-word macros are added together.

.. code-block:: text

   RM_IHPSG13_1P_COLCTRL2       part (632 shapes, 343 instances) top (948, 501)
   RM_IHPSG13_1P_WLDRV16X8      part (157, 86)                   top (314, 170)
   VIA_via5_6_6000_3000_3_6_840_840   differs from the top's cell of the same name

The top's DRC and LVS take the partition and the SRAMs as black boxes, so neither saw it. The
hand-off GDS is streamed again from the top's DEF with the kit's standard cells. The partition
comes from its own stream-out, cell by cell: 59 of its 69 cells equal the top's cells of the
same name and are taken once, and the three vias that differ are renamed
(``snp_partition_VIA_...``). Every partition cell is then compared with the partition's stream-out,
and the top's own shapes with the top's ``final.gds`` (shape count and area on every layer).
The SRAMs are left as empty cells of their kit names.

``write_timing_model`` stops at a hardened block's clock pin, so the model counted each
partition as a ``clk`` sink at its pin, 0.46 ns from the port at the slow corner, and left out
the partition's own tree. The rule rewrites the clock pins' tree paths from
``report_clock_latency -include_internal_latency`` without derates, which is how the model
writes them. For ``ring_clk`` and ``tck``, which reach no partition, the rewritten values equal
the model's to the picosecond, which shows that the two agree.

.. list-table:: ``clk`` minimum clock tree path (ns, rise)
   :header-rows: 1

   * - Corner
     - Model as written
     - With the partitions' trees
   * - slow
     - 0.464
     - 1.611
   * - typ
     - 0.327
     - 1.055
   * - fast
     - 0.243
     - 0.751

The abstract and the ``func`` slow model were then read back into an empty design
(``make handoff-view-check``, ``handoff_views.txt``). They load, their 213 signal pins agree,
and every port path is timed on the boundary constraints.

.. list-table:: Port slack, model against the full netlist (``func``, slow)
   :header-rows: 1

   * - Path
     - Model (ns)
     - Netlist (ns)
   * - ``out_data[0]`` setup, hold
     - 2.290, 0.617
     - 2.307, 0.557
   * - ``ring_out_data[0]`` setup, hold
     - 28.298, 1.261
     - 28.326, 1.210
   * - ``tdo`` setup, hold
     - 8.775, 50.846
     - 8.797, 50.808
   * - ``in_data[0]`` setup, hold
     - 2.407, 0.731
     - 2.315, 0.514
   * - ``ring_in_data[0]`` setup, hold
     - 28.498, 0.802
     - 28.344, 0.759

The outputs agree within 0.06 ns. The inputs come out optimistic by up to 0.154 ns at setup
and 0.217 ns at hold, which the integration notes pass on.

The reports (``handoff_supply_em.txt``, ``handoff_ir_drop.txt``, ``handoff_insertion_delay.txt``)
repeat what the own checks found on these runs. The ten taps carry 345.5 mA of each net
against 345.8 mA from the power over 1.2 V, nine of them over the EM bound (TopMetal2 211% at
worst). The trunks pass (30.9%), the IR drop summed over both levels is 0.754% on ``VDD`` and
0.925% on ``VSS`` against 2%, and the flat insertion delay is 4.626 ns with 2.512 ns of skew.

Each new check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - IR sum
     - the top's ``VSS`` drop raised to 1.618% in a copy of its report
     - ``FAIL  VSS: 2.175% summed ... at most 2%``
   * - IR sum
     - a report without an ir check
     - ``FAIL ... has no ir check``
   * - EM taps
     - the partition's ``VSS`` power doubled in a copy of its IR log
     - ``FAIL  VSS: 87 taps carry 73.61 mA, the net's power at 1.25 times needs 146.9 mA``
   * - GDS
     - run 39's ``final.gds`` given as the top's stream-out
     - ``the shapes of luxor_snp differ``
   * - Views
     - the LEF without ``tdo``
     - ``FAIL  212 signal pins in both views (... 1 in the Liberty alone: tdo)``

Not checked: the hand-off GDS has been through no DRC or LVS as a whole. Only the ``func``
slow model was read back; the other eight were written and their tree paths checked in the
rule's logs. The constraints of the specification disagree with the top's constraint files in
one place: the specification says that the clock ports have no driving cell, while every mode
drives ``clk``, ``ring_clk`` and ``tck`` through ``sg13g2_buf_4``. In ``shift`` the ring ports'
20 ns is 50% of the 40 ns shift period.


Release 1.0: partition run 53 and top run 54
============================================

``make -j3 THREADS=1 handoff handoff-view-check BUILD=build/t54 BLOCKS=build/p53
SIGNOFF_RUNS=build/signoff54t HANDOFF=build/t54/handoff`` took 8 min 19 s. ``signoff54t`` is a
second sign-off run of the release build, started beside the release run's own
(``build/signoff54``) so that the hand-off could begin earlier; its top run reads the same
database, configuration and constraints, and its partition run is ``build/signoff53p``, the
partition's sign-off of the same build. The abstract and pin table that this rule wrote equal
the ones that the release run's step ``luxor_snp-abstract`` wrote and that are committed in
``views/`` (``signoff run --only rebuilt`` on run 54: 2 of 2 pass).

.. list-table:: Port slack, model against the full netlist (``func``, slow, ``handoff_views.txt``)
   :header-rows: 1

   * - Path
     - Model (ns)
     - Netlist (ns)
   * - ``out_data[0]`` setup, hold
     - 2.183, 0.713
     - 2.184, 0.670
   * - ``ring_out_data[0]`` setup, hold
     - 28.362, 1.132
     - 28.316, 1.148
   * - ``tdo`` setup, hold
     - 8.380, 51.190
     - 8.367, 51.181
   * - ``in_data[0]`` setup, hold
     - 2.325, 0.835
     - 2.232, 0.597
   * - ``ring_in_data[0]`` setup, hold
     - 28.727, 0.661
     - 28.653, 0.587

The outputs agree within 0.05 ns; the inputs are optimistic by up to 0.093 ns at setup and
0.238 ns at hold. The ten taps carry 342.8 mA of each net against 342.7 mA from the power over
1.2 V; inside the block the straps pass (TopMetal2 58.6%, TopVia2 36.5%), and a tap fed from
one side only would carry up to 117% of the bound of a feed as wide as the tap. The top's EM
check fails on one Metal1 cell pin at 100.9% (a tie cell under a supply via stack of working
memory 0); the partition's passes (Metal1 98.2%). The trunks pass (38.4%). The IR drop summed
over both levels is 0.460% on ``VDD`` and 0.894% on ``VSS`` against 2%. The flat insertion
delay is 3.474 ns with 1.118 ns of skew at the slow corner (0.849 ns at one derate).

Runs 62 and 63 (make signoff run 64)
------------------------------------

``make handoff THREADS=6 BUILD=build/t63 BLOCKS=build/p62 SIGNOFF_RUNS=build/signoff64`` took
8 min 54 s, and ``make handoff-view-check`` with the same folders passes. The reports in
``runs/handoff_*.txt`` and the figures of ``doc/integration.rst`` now come from these runs.

.. list-table::
   :header-rows: 1

   * - Port path
     - Model (ns)
     - Netlist (ns)
   * - ``out_data[0]`` setup, hold
     - 2.164, 0.728
     - 2.193, 0.656
   * - ``ring_out_data[0]`` setup, hold
     - 28.390, 1.115
     - 28.356, 1.119
   * - ``tdo`` setup, hold
     - 8.339, 51.199
     - 8.373, 51.150
   * - ``in_data[0]`` setup, hold
     - 2.490, 0.671
     - 2.378, 0.463
   * - ``ring_in_data[0]`` setup, hold
     - 28.487, 0.884
     - 28.383, 0.817

The outputs agree within 0.08 ns; the inputs are optimistic by up to 0.112 ns at setup and
0.208 ns at hold. The ten taps carry 340.2 mA of each net against 340.6 mA from the power over
1.2 V; inside the block the straps pass (TopMetal2 57.5%, TopVia2 35.9%), and a tap fed from
one side only would carry up to 115% of the bound of a feed as wide as the tap. Both EM checks
pass (top Metal1 53.9%, partition Metal1 48.1%). The top's trunk check fails on one 3.14 um
Metal2 segment of ``clk_trunk_west_net`` at single width, while the trunks' currents stay
within 37.1% of their bound. The IR drop summed over both levels is 0.360% on ``VDD`` and
0.909% on ``VSS`` against 2%. The flat insertion delay is 3.066 ns with 0.602 ns of skew at
the slow corner (0.334 ns at one derate).

Runs 66 and 67 (make signoff run 68)
------------------------------------

``make handoff THREADS=6 BUILD=build/t67 BLOCKS=build/p66 SIGNOFF_RUNS=build/signoff68`` took
7 min 11 s, and ``make handoff-view-check`` with the same folders passes. The reports in
``runs/handoff_*.txt`` and the figures of ``doc/integration.rst`` now come from these runs.

.. list-table::
   :header-rows: 1

   * - Port path
     - Model (ns)
     - Netlist (ns)
   * - ``out_data[0]`` setup, hold
     - 2.210, 0.700
     - 2.228, 0.641
   * - ``ring_out_data[0]`` setup, hold
     - 28.378, 1.154
     - 28.375, 1.129
   * - ``tdo`` setup, hold
     - 8.423, 51.136
     - 8.425, 51.116
   * - ``in_data[0]`` setup, hold
     - 2.203, 0.960
     - 2.084, 0.734
   * - ``ring_in_data[0]`` setup, hold
     - 28.666, 0.686
     - 28.552, 0.641

The outputs agree within 0.06 ns; the inputs are optimistic by up to 0.119 ns at setup and
0.226 ns at hold. The ten taps carry 339.8 mA of each net against 339.6 mA from the power over
1.2 V; inside the block the straps pass (TopMetal2 58.0%, TopVia2 36.1%), and a tap fed from
one side only would carry up to 116% of the bound of a feed as wide as the tap. Both EM checks
pass (top Metal1 67.1%, partition Metal1 48.1%), and so do both trunk checks, with the trunks'
currents within 37.1% of their bound. The IR drop summed over both levels is 0.391% on ``VDD``
and 0.893% on ``VSS`` against 2%. The flat insertion delay is 3.097 ns with 0.635 ns of skew at
the slow corner (0.368 ns at one derate).

Release 1.1: the timing model at every port
===========================================

The check above compared five ports in one mode and corner and found the model optimistic at
the inputs. The view check now times all 210 signal ports at setup and hold in each of the nine
models (three modes at three corners), one OpenROAD session a model, against the full top
netlist's slacks from the boundary session of the same mode and corner, and fails on any port
where the model is more than 1 ps above the netlist. It also fails on a model or a port that a
session loses and on a part of the record that ends early.

On ``in_data[0]`` (func, slow) both setup and hold were optimistic, so the input budget was not
simply shifted: the window itself was too narrow. We traced it to three causes.
``write_timing_model`` leaves every derate out of the model. A model written with 0.95 and 1.05
and one with 1.0 differ only in the library's name, and its checks equal the nominal netlist's
to the last digit, so the inputs lost the 5% on-chip variation (0.166 ns at setup, 0.168 ns at
hold on that port). The boundary constraints kept the clock port's driving cell, which a chip
timer puts on the model's lumped clock pin (0.218 ns into the pin against 0.251 ns into the real
net at slow). With no driver, the model's session also gave the clock tree an ideal slew. The
three add up to the 0.119 ns and 0.226 ns seen. The check of every port found more: one delay
table served late and early output paths alike (hold up to 0.069 ns optimistic), the reset
checks counted the clock tree into a bound set with ``-ignore_clock_latency`` (``rst_n``
2.518 ns), and long port nets lumped into a pin shortened the late output tables by up to
0.29 ns and ``scan_in`` hold by up to 0.204 ns.

``flow/handoff.tcl`` now writes the boundary constraints with no driving cell. Each input gets
the netlist's slew, and each budget moves by the driver delays and the reference register's
latency, late launch against early capture for setup and the other way for hold. Each setup or
hold check takes the derates' share, measured on the netlist timed with and without them, and
reset checks become the bound less the netlist's slack. Every output gets a second, early arc
fitted to the netlist's minimum (with ``sdf_cond : "early"``, without which OpenSTA keeps only
the first of two arcs between the same pins), and a late table that falls short is raised.

The check was run once on the views that the rule of commit 0d30842 wrote from run 68's
build, with the netlist's slacks from the new boundary sessions (they do not depend on the
views):

.. code-block:: text

   make handoff-view-check BUILD=build/t67 BLOCKS=build/p66 SIGNOFF_RUNS=build/signoff68 THREADS=2 \
       HANDOFF=build/h_model/before_check HANDOFF_RECORD=build/h_model/before_check.record

   mode/corner  compared   setup min   max    hold min   max  extra   free  verdict
   func/slow         413   -0.022    2.518   -0.034    0.243      0      7  FAIL
   func/fast         413   -0.038    1.102   -0.013    0.091      0      7  FAIL
   port group         setup min   max    hold min   max
   in_data             0.069    0.143    0.072    0.243
   out_data           -0.037   -0.016    0.059    0.069
   rst_n               0.881    2.518        -        -
   scan_in             0.009    0.210   -0.013    0.204
   2878 optimistic port checks
   view_check: FAIL

On the new views of the same build it passed in all nine models, with the worst port
(``out_data[43]`` hold, func, typ) 0.1 ps above the netlist. The release run's views give the
same figures (``handoff_views.txt``).

.. list-table:: Model minus netlist on ``in_data[0]``, func, slow (ns)
   :header-rows: 1

   * - Cause
     - Setup
     - Hold
   * - derates left out of the checks
     - +0.166
     - +0.168
   * - driving cell on the lumped clock pin
     - -0.027
     - +0.033
   * - ideal clock slew
     - -0.021
     - +0.027
   * - sum, and as measured before the fix
     - +0.118, +0.119
     - +0.228, +0.226
   * - after the fix
     - -0.000 to -0.006 over the nine models
     - -0.049 to -0.068

The check was tried at the boundary's ``sg13g2_buf_4`` slews and 20 fF loads only, against the
top's netlist with the partitions' timing views, and in OpenSTA only. ``make handoff-views``
now takes about 11 minutes at two threads (5 before), since the boundary sessions time every
port, and the view check 5 seconds.
