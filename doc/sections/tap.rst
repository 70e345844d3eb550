TAP
===

The TAP ``snp_tap`` runs on ``tck`` with the synchronized ``trst_n``. It implements the
sixteen-state controller of IEEE 1149.1, a 4-bit instruction register and one 32-bit
shift register shared by the data registers, and it is not on a scan chain. The
instructions and data registers seen at the pins are listed in the interface document
(TAP).

The instruction register captures 0001 in Capture-IR and loads the shifted value at the
rising edge that leaves Update-IR. Test-Logic-Reset loads IDCODE. In Capture-DR the shift
register loads the selected register, and in Shift-DR it shifts towards ``tdo`` over the
length of that register: 32 bits for IDCODE, 19 for MBIST_STATUS, and 1 for
MBIST_CONTROL, BYPASS and every unused code. ``tdo`` is a flop on the falling edge of
``tck``. It shows bit 0 of the instruction or data shift register in Shift-IR and
Shift-DR, and 0 in every other state.

BIST start
----------

Update-DR with MBIST_CONTROL selected and 1 in the register asks for a BIST run. The
request crosses into ``clk`` with a four-phase handshake (``snp_held_sender`` without data
on the ``tck`` side, ``snp_held_receiver`` in the BIST controller). The core side resets its
synchronized request and acknowledge to 1, so a request that is open across a core reset
is dropped, not taken after the reset. An Update-DR that comes while the previous request
is still in its handshake is ignored. While the core is in reset its acknowledge stays at
1, so a start asked for then is ignored in the same way, and the core never sees it. The handshake needs about six ``tck`` cycles, far
fewer than one DR scan.

Status
------

The core sends {fail, done, busy, cycles[15:0]} continuously as a held word, and the TAP
keeps the last word that it received. Capture-DR of MBIST_STATUS reads that copy. Every
Update-DR that asks for a run, also one that is ignored, sets busy with done and fail
clear in what the TAP reports. The TAP counts the words that arrive from that Update-DR
on, and again from the end of the handshake, and shows the copy itself once the
handshake is over and two words have arrived since. A poll right after a start therefore
never sees the result of the previous run. After a start that a core reset dropped,
busy is shown until two words loaded after the reset have arrived, and the copy then
reads busy and done 0. The copy is refreshed only while ``tck`` runs, and a word may be a few
``tck`` cycles old.

.. list-table:: ``snp_tap`` ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tck``, ``trst_n``
     - in
     - 1
     - synchronized TAP reset
   * - ``tms``, ``tdi``
     - in
     - 1
     -
   * - ``tdo``
     - out
     - 1
     - changes on the falling edge of ``tck``
   * - ``bist_start_request``
     - out
     - 1
     - to ``clk``
   * - ``bist_start_acknowledge``
     - in
     - 1
     - from ``clk``
   * - ``status_request``, ``status_data``
     - in
     - 1, 19
     - held status word from ``clk``
   * - ``status_acknowledge``
     - out
     - 1
     - to ``clk``
