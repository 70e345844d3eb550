Ring node
=========

The ring node ``snp_ring_node`` runs on ``ring_clk`` with its own synchronized reset. It
assembles frames, keeps the ring registers, forwards every complete frame and exchanges
two held words with the core: the configuration word towards ``clk`` and the status word
back. The frame format and the register map are given in the interface document
(Register ring).

Frames
------

``ring_in_valid`` and ``ring_in_data`` are registered at the pins. These two flops have
no reset and keep sampling during reset. A byte counter collects bytes 0 to 2 and
completes the frame on byte 3. If ``ring_in_valid`` falls before byte 3 the counter
returns to 0 and the bytes are discarded, so a cut frame is neither executed nor
forwarded.

On completion the node executes a write or read addressed to 0x15 and loads the frame
into the output shift register, with bytes 2 and 3 replaced by the register value for a
read. ``ring_out_valid`` and ``ring_out_data`` are registers. If byte 0 was sampled at edge
n, byte k leaves after edge n + 4 + k, so the next node samples byte 0 at the second edge
after this node sampled byte 3. A new frame can complete every four cycles, so frames may
follow each other with no gap.

After a reset the node counts bytes only from the first cycle in which ``ring_in_valid``
is low. The cycle sampled just before the reset is released counts, so a frame that
starts in the first cycle after the release is taken when the ring was idle before it.
We do this because a frame that passes through the release would otherwise be counted
from its middle, and every frame following it without a gap would be misframed.

A write to ``INTERVAL`` is clamped to 16 to 1024 before it is stored, so the register
never holds an interval at which the Gram-Schmidt unit falls behind the input. A write of 1
to bit 0 of ``BIST_CONTROL`` requests a BIST run, which travels to the core inside the next
configuration word.

Configuration word
------------------

Configuration crosses into ``clk`` as one held word with a four-phase request and
acknowledge. The ring side (``snp_held_sender``) loads the word from the ring registers,
raises the request, drops it when the synchronized acknowledge is high, and counts the
transfer done when the acknowledge has fallen again. The core side
(``snp_held_receiver``) synchronizes the request, takes the word in the cycle in which
the synchronized request is high and its acknowledge is still low, and returns the
synchronized request as acknowledge.

.. list-table:: Configuration word (92 bits)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - ``BETA``
   * - 26:16
     - ``INTERVAL``
   * - 90:27
     - ``ENABLE3`` to ``ENABLE0``, bit 27 + c enables channel c
   * - 91
     - BIST request

A word is sent after every write to ``BETA``, ``INTERVAL``, ``ENABLE0`` to ``ENABLE3`` or a
BIST request, after the ring reset, and whenever the handshake is idle and the core
reports that it has no configuration (its ``core_configured`` flag, synchronized into
``ring_clk``, is low after a core reset). A write during a transfer is sent in the next
word.

The held-data flops have no reset, and they load only from a flop that is set while the
request and the synchronized acknowledge are both low. A reset of the ring node therefore
never moves a bit that the core may be sampling: when ``ring_rst_n`` falls just as the
core takes the word, the request drops but the word stays as it was, and the core takes a
whole word. The synchronized acknowledge resets to 1, so after its reset the sender waits
until it has seen the core's real acknowledge low before it loads the next word. A
stale acknowledge can therefore never end a transfer that the core did not take. The
status word towards the ring and the TAP is built the same way on the ``clk`` side.

Status word
-----------

The core sends its status continuously with the same handshake, and the ring node keeps
the last word it received. The read-only registers are taken from it.

.. list-table:: Status word (53 bits)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - ``APPLIED_COUNT``
   * - 31:16
     - ``SHORT_COUNT``
   * - 47:32
     - ``BIST_CYCLES``
   * - 48, 49, 50
     - BIST busy, done, fail
   * - 51
     - core starting (partitions initializing, or no configuration since the core reset)
   * - 52
     - a received configuration word is not yet applied

A status word may have been loaded before the last configuration word reached the core.
The node therefore trusts status only after two complete receptions that follow the end
of the last transfer. ``STATUS`` bit 0 is 1 when no word is waiting or in flight, the core
has its configuration, the status is trusted and it reports nothing unapplied.
``STATUS`` bit 1 is the core-starting bit, or the synchronized ``core_configured`` low.
From a BIST request until trusted status follows it, ``BIST_CONTROL`` reads busy with
done and fail clear, so a poll never sees the previous run's result.

Two level flags also cross, each through a two-flop synchronizer. ``ring_configured`` is
set by the first completed transfer after the ring reset and holds the core's input while
it is low. ``core_configured`` is set when the core takes a word and is cleared only by the
core reset.

.. list-table:: ``snp_ring_node`` ports
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - synchronized ring reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring input pins
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - registers
   * - ``config_request``, ``config_data``
     - out
     - 1, 92
     - held configuration word
   * - ``config_acknowledge``
     - in
     - 1
     - from ``clk``
   * - ``status_request``, ``status_data``
     - in
     - 1, 53
     - held status word from ``clk``
   * - ``status_acknowledge``
     - out
     - 1
     -
   * - ``core_configured``
     - in
     - 1
     - level from ``clk``
   * - ``ring_configured``
     - out
     - 1
     - level to ``clk``
