Resets
======

Each clock domain has its own active-low reset pin: ``rst_n`` for ``clk``, ``ring_rst_n``
for ``ring_clk`` and ``trst_n`` for ``tck``. Each pin goes through a two-flop reset
synchronizer (``snp_reset_sync``) clocked by its domain, so the reset reaches every flop of
the domain asynchronously and ends at the second rising clock edge after the pin rises.
In ``test_mode`` the synchronizers pass the pin straight through, so that scan controls the
resets directly.

Every flop that holds control state is reset asynchronously, except the ring input pin
flops, which keep sampling so that framing can restart cleanly. The handshakes between the
domains are built so that neither side needs to see the other's reset: the held words
do not change while a request is open, the synchronized acknowledge on the sending side
resets to busy, and each side announces that it has lost its configuration with a level
(``core_configured``, ``ring_configured``) that stays low after its reset until a new
transfer completes. A reset of any length therefore leaves the crossings in a state from
which they recover, and the minimum lengths below only make sure that the synchronizers
see the reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Internal reset ends
   * - ``rst_n``
     - 2 ``clk`` cycles
     - second rising edge of ``clk`` after the pin rises
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles
     - second rising edge of ``ring_clk`` after the pin rises
   * - ``trst_n``
     - 2 ``tck`` cycles
     - second rising edge of ``tck`` after the pin rises

The clocks may run or stop while a reset is low. A domain whose clock is stopped stays in
reset until two edges of its clock have arrived after the pin rises.

Core reset alone
----------------

``rst_n`` clears the partitions, the Gram-Schmidt unit, the distributor, the merge, the BIST
controller and the core half of every crossing. ``in_ready`` and ``out_valid`` go low at
once, and the snapshots in flight are lost. A BIST run in progress is abandoned. The core's
configuration returns to the reset values, and ``APPLIED_COUNT``, ``SHORT_COUNT`` and
``BIST_CYCLES`` return to 0. A BIST request that is crossing from the TAP is dropped.

The ring node keeps its registers and keeps forwarding frames. It sees ``core_configured``
low and sends every configuration register again. If a configuration word was in flight,
its request stays high and the core takes the whole word after its reset. The ring's
read-only registers keep the last status received until new status arrives, and
``STATUS`` bit 1 is set while the core has no configuration.

After the reset the partitions initialize their SRAMs (about 256 cycles) while the ring's
word arrives, which takes about six ``ring_clk`` cycles. ``in_ready`` rises when the
initialization has ended and the core has applied the ring's current values, so the
initialization normally sets the time. With ``ring_clk`` running, ``in_ready`` is high from
the 260th rising ``clk`` edge after ``rst_n`` rises at the latest. The first snapshot is
processed with those values.

Note that the input has no start-of-snapshot marker. If the channelizer was in the middle
of a snapshot when ``rst_n`` fell and continues it afterwards, its remaining beats are
counted as a new snapshot. When the next snapshot carries another tag, the tag check ends
the false one short and drops it. When it carries the same tag, the beats are misframed,
so the channelizer must start at a snapshot boundary after a core reset.

Ring reset alone
----------------

``ring_rst_n`` clears the ring node. Its registers return to their reset values,
``ring_out_valid`` is low, and frames are dropped. A configuration word that the core is
taking when the reset falls stays unchanged, because the held-data flops have no reset,
and the core takes either the whole word or none of it. A BIST request written to the ring
but not yet sent is lost.

The core keeps its configuration and finishes the snapshot that is open at the pins, then
holds ``in_ready`` low, because ``ring_configured`` is low. After the reset the node
counts bytes only from the first cycle with ``ring_in_valid`` low, sends every register
with its reset value, and sets ``ring_configured`` when the transfer completes. The core
applies the reset values while its input is quiet and then releases ``in_ready``. Every
snapshot accepted after that uses the reset values. A BIST run in progress in the core is
not affected.

TAP reset alone
---------------

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and ``tdo`` low. Its copy
of the BIST status is cleared and is refreshed a few ``tck`` cycles after the reset ends.
A BIST start that was crossing to the core either reached it before the reset, and the run
goes on, or is lost. The core and the ring node are not affected.

Resets together
---------------

Each domain behaves as described above. When ``rst_n`` and ``ring_rst_n`` overlap, the core
waits for both its initialization and the ring node's first transfer, and takes the ring's
reset values.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - While its domain is in reset
   * - ``in_ready``
     - low, and it stays low after the reset until the SRAMs are initialized and the
       configuration is applied
   * - ``out_valid``
     - low
   * - ``ring_in_valid``
     - ignored, and after the reset until the first cycle with ``ring_in_valid`` low
   * - ``ring_out_valid``
     - low
   * - ``tms``, ``tdi``
     - ignored, the TAP stays in Test-Logic-Reset
   * - ``tdo``
     - low
