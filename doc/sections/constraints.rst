Timing constraints
==================

Each level has one SDC file per mode in ``constraints/``: ``func``, ``shift`` and ``mbist`` for
``luxor_snp`` and for ``snp_partition``. Every file sources ``/opt/signoff/sdc.tcl`` and counts
its port delays from the mean clock arrival at the registers (``at_mean_arrival``), so the
budgets hold before and after the clock tree. All timing is at the slow corner (1.08 V, 125 C)
for setup and at the slow and fast corners for hold, with 5% derates early and late on cells and
nets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``mbist``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 7.142 ns
     - 40 ns
     - 0.21 ns, 0.05 ns
   * - ``ring_clk`` (top only)
     - 50 ns
     - 40 ns
     - 0.21 ns, 0.05 ns
   * - ``tck`` (top only)
     - 100 ns
     - 100 ns
     - 0.21 ns, 0.05 ns

The three clocks are asynchronous. Configuration, status and BIST requests cross between them
as held data under a four-phase handshake with two-flop synchronizers. Each direction between
two clocks is bounded by ``set_max_delay 7.0 -ignore_clock_latency`` and has its hold check
removed by ``set_false_path -hold``. The bound is just under one core period, so held data has
settled before the synchronized request can be seen in either domain. The
asynchronous resets ``rst_n``, ``ring_rst_n`` and ``trst_n`` get the same bound and no hold
check, because their release passes each domain's reset synchronizer. There are no clock
groups and no full false paths.

Modes
-----

In ``func`` and ``mbist``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In
``shift`` both are held at 1, so the clock gates are open and the resets come from the pins.
At the partition, ``bist_enable`` is held at 0 in ``func`` and at 1 in ``mbist``, which times
the memories through their BIST ports at speed. At the top the BIST controller drives that enable
from a register, so ``mbist`` times the same paths as ``func`` there.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (max, min)
   * - ``in_valid``, ``in_data``, ``in_channel`` (in), ``in_ready`` (out)
     - ``clk``
     - 3.2 ns, 0 ns
   * - ``out_valid``, ``out_data``, ``out_channel`` (out), ``out_ready`` (in)
     - ``clk``
     - 3.9 ns, 0 ns
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 20 ns (40% of the ring period), 0 ns
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 40 ns, 0 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 3.2 ns, 0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 20 ns, 0 ns

``tdo`` is launched on the falling edge of ``tck`` and taken on the next rising edge, so it has
10 ns inside the block against its 40 ns outside. Inputs, the clock ports ``clk``, ``ring_clk``
and ``tck`` included, are driven by ``sg13g2_buf_4``, the buffer a neighbour puts at its own
edge, and outputs drive 20 fF, one neighbour input and its stub of wire.

Partition ports
---------------

The partition's budgets come from the top floorplan. Its ports face the spine, and the farthest
top register is the distributor at the west end of the spine feeding the west end of an east
partition, about 1.9 mm of buffered wire. At the slow corner that is about 1.2 ns, which with
0.5 ns of clock-to-output and 0.21 ns of uncertainty leaves the partition ample time for the
register next to its pin. The outside therefore gets 60% of the period, 4.3 ns, in both
directions, and the partition keeps 2.6 ns inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (max, min)
     - Inside
   * - every input and output except the two below
     - 4.3 ns, 0 ns
     - 2.6 ns
   * - ``snap_out_ready`` (in)
     - 3.0 ns, 0 ns
     - 3.9 ns
   * - ``rst_n`` (in)
     - 2.0 ns, 0 ns
     - 4.9 ns

``snap_out_ready`` comes from the merge's order logic and drives only the load enable of the
partition's output register through one gate and its buffer tree, so it gets the shorter outside
budget and the longer inside one. ``rst_n`` leaves the top's reset synchronizer in the spine
centre, next to the partition's clock pin, and reaches every register of the partition through
a buffer tree, so it also gets the longer inside share. Inputs are driven by ``sg13g2_buf_4`` (the spine's repeaters)
and outputs drive 20 fF (one top buffer and its stub). The top times the partition by its own
timing views, so a top path that misses these budgets shows there.
