=================================
BIST entry and TAP status fixes
=================================

Simulation at the ports of release 1.1 found three faults in the top's BIST entry and TAP,
rows I1 to I3 of the design review. A snapshot that BIST entry cut after a standstill
misframed every later snapshot of its channel, a beat taken just before ``in_ready`` fell
opened the input again after the cut, and a TAP start made while ``rst_n`` was low left
``MBIST_STATUS`` showing the previous run as done. The fixes change ``snp_distributor``,
``snp_bist`` and ``snp_tap`` after the RTL freeze, for failing tests. The partition's RTL is
unchanged. The bench tails that fail on release 1.1 and pass now are described in the bench
record (BIST entry and TAP status).

The fix
=======

- The distributor keeps the tag and beat count of a snapshot that ``abandon`` ends. The
  snapshot stays open as discarded, and its remaining beats, which the channelizer sends after
  the run, are taken and dropped up to the eighth beat or a beat with another tag. Hold does
  not wait for a discarded snapshot.
- ``abandon`` rises after 509 still cycles and stays up to the end of the drain. The open
  snapshot is ended once no beat can still arrive, so a beat taken just before ``in_ready``
  fell joins it or completes it. Beats of the open snapshot are not handed to a partition
  under ``abandon``, a beat that arrives under ``abandon`` does not count as movement, and the
  aborts of dropped buffer entries are passed on. A cut run takes 4,630 cycles, as before.
- Every TAP start request sets busy in what the TAP reports, and the status words are counted
  from the request and again from the end of its handshake.

The partition's RTL, flow and constraints are those of partition run 66, so partition run 80
was built only because this machine's build folder was empty. The top was built again from
synthesis (top run 81) with the flow of release 1.1.

Runs
====

Partition run 80 ran ``make BUILD=build/p80 THREADS=6 snp_partition-gds snp_partition-views``
in a clean checkout of a8bd275 (release 1.1's flow and partition RTL) in 2 h 26 min, beside
the bench work and a CI trial. After its third ECO round the flow read -0.06 ns, as run 66
did. Make signoff run 81 then ran in a clean checkout of 3815f6e::

    make signoff THREADS=8 SIGNOFF_JOBS=2 BUILD=build/t81 BLOCKS=build/p80 \
        SIGNOFF_RUNS=build/signoff81 CHECKS=build/checks81 SIGNOFF_ARGS=--record

It found the partition up to date, took the top's synthesis from an earlier start of the same
checkout, and built the top to GDS against the partition's views (top run 81). It took 3 h 7
min, and 16 of its 19 steps passed. The top's sign-off, flat timing and the top's trunk check
failed.

Top run 81 followed run 67's course but ended short of it. By the flow's count at the
sign-off's slow capacitance it read -0.42 ns after the route stage (global-route overflow 114,
0 router violations), -0.30 ns after the first ECO round (hold -0.20 ns, a region group 0.38 ns
early), -0.27 ns after the second (hold +0.06 ns, TNS -1.00 ns), -0.27 ns after the sizing
stage (five buffers moved, 19 cells sized, TNS -0.33 ns) and -0.27 ns final (TNS -0.30 ns).
The worst path runs through the Gram-Schmidt CMAC's multiplier, from ``b_imag[14]`` to
``qq_high[22]``: 28 cells, most of them ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1``, launched at
3.03 ns of clock latency and captured at 2.61 ns. The other miss, ``qr_high[24]``, read
-0.06 ns after the sizing stage and -0.02 ns once more sizing was tried.

The top's sign-off (``runs/signoff_luxor_snp_run81.txt``) fails on setup alone: -0.057 ns in
``func`` and ``mbist`` at the slow corner, at ``qq_high[22]`` only (1 of 8,448 endpoints). Hold
is met by +0.072 ns, and every other check passes, DRC, LVS, antenna, IR, electrical, clocks,
crossings, rtl, gate simulation with the new bench runs, faults, coverage, mutants (26 of 30,
control 17 of 20), levels and rebuilt (the committed abstract and pin table equal the new
ones) among them. The partition's sign-off (``runs/signoff_snp_partition_run81.txt``) passes
with every figure equal to release run 71's: setup +0.144 ns, hold +0.019 ns.

.. list-table:: Release 1.1 against the fixed design
   :header-rows: 1

   * - Figure
     - Release run 71
     - Run 81
   * - Top setup, sign-off (ns)
     - +0.243
     - -0.057 (one endpoint)
   * - Top hold, sign-off (ns)
     - +0.068
     - +0.072
   * - Top cells after synthesis
     - 28,081
     - 28,331
   * - Top cell area (um2)
     - 635,820
     - 631,604
   * - Top power (mW)
     - 326.2
     - 326.3
   * - Partition setup and hold, sign-off (ns)
     - +0.144, +0.019
     - +0.144, +0.019
   * - Flat timing, setup at slow (ns)
     - +0.001 (partitions' ``sum_a1[17]``)
     - -0.269 (``qq_high[22]``, func and mbist)
   * - Flat timing, hold at fast (ns)
     - +0.032
     - +0.055
   * - Flat clock skew and insertion delay (ns)
     - 0.635, 3.097
     - 0.544, 3.063
   * - Top Metal1 EM (share of the bound)
     - 67.1%
     - 49.1%
   * - Spine utilization
     - 43.8%
     - 43.4%

Own scripts of run 81: the scan flush of both final netlists (4 and 20 chains), the four-state
reset simulation, utilization, the floorplan and scan check, supply EM and the clock report pass
at both levels, and the partition's trunk check passes. Flat timing fails setup at the slow
corner in ``func`` and ``mbist`` (-0.269 ns, the top's CMAC path under the kit's library) and
passes in ``shift`` and at the fast corner. The top's trunk check fails: the detailed router
reaches the output pin of ``clk_trunk_west`` through a 3.14 um Metal2 jog at single width,
against the 3 um taper the check allows, as in run 64. The top's Metal1 rail of review row H5
reads 49.1% in this placement, but the flow change that row asks for was not made, so the
cause can come back. The failing items stand in ``signoff/pending``.

The changed synthesis of the top (28,331 cells after synthesis against 28,081) moved the
Gram-Schmidt CMAC's placement, and with it the register clocked earliest on that path. The
sizer makes no progress there: 200 passes of the sizing stage's repair on the final database,
tried outside the flow, left ``qq_high[22]`` at -0.269 ns. The register has 0.87 ns of hold
slack at the fast corner and 5.07 ns of setup slack on its own output paths, so a delay of
about 0.1 to 0.3 ns in front of its clock pin is the fix in view, as the partition's
useful-skew stage does for its registers. It needs a scripted ECO stage on the routed top
(the top does not take the useful-skew stage, which crashed OpenROAD on its first top run) and
another top sign-off, and was not made in this round.

Not run in this round: ``make handoff`` and ``make handoff-view-check`` (the hand-off views
and reports in ``runs/handoff_*.txt`` are release 1.1's, from run 71, and do not describe the
fixed top), the release bars, and the sign-off's ``record`` comparison against the locked
record.

Top runs 82 to 84
=================

The clock delay planned above would not have served. Read again on run 81's sizing stage,
``qq_high[22]`` has 0.215 ns of hold slack at its scan input (the 0.87 ns above is its D input
alone), and it is clocked at 2.94 ns against a latest register latency of 3.05 ns, so a delay
of more than about 0.15 ns would also have taken the flat clock skew (0.544 ns) past its
0.7 ns limit. The path shows the cause. Its last gate, an ``sg13g2_xnor2_1``, a cell with no
stronger size in the library, drove the register alone over 119 um of wire (30 fF): 0.369 ns in
the gate, 0.418 ns of slew at the D pin, and so a setup time of 0.451 ns. ``qr_high[24]`` ended
the same way, in an ``sg13g2_nand2_2`` 352 um from its register. The paths that start at the
two registers had 4.2 to 5.2 ns to spare, so each register can take the wire on its output.
The sizing stage (``flow/resize.tcl``) now moves such a register beside its driver: a logic
gate, neither buffer nor register, that drives the D input alone on a path under the move
margin, from at least 40 um away. The buffer moves of the same stage share that margin.

Each of these runs started from a copy of run 81's build folder, whose stages through the
second ECO round had the same inputs, so the flow took up at the sizing stage (8 threads,
partition run 80's views):

* Top run 82 (b1aec5b, move margin 0.05 ns): the sizing stage moved run 81's five buffers and
  the two registers and sized 14 cells. After its route the flow read +0.03 ns (TNS 0), and
  +0.00 ns after the antenna stage, at ``qr_high[18]`` (+0.004 ns): a path whose buffer sat
  115 um from the ``sg13g2_xnor2_1`` that drives it and had more than the 0.05 ns margin when
  the stage looked, so it was not moved. Its sign-off (``build/signoff82``, 07b482d) passed every
  check but one, setup +0.222 ns at ``qr_high[18]``, hold +0.075 ns, DRC and LVS clean; the
  slack check failed because ``signoff/pending`` still held run 81's two setup rows, under
  which nothing failed any more. The own scripts were not run on it.
* Top run 83 (66271eb, move margin 0.1 ns): six buffers (``qr_high[18]``'s among them) and
  the two registers moved, 14 cells sized; +0.05 ns after the stage's route, +0.07 ns final
  (TNS 0, hold +0.06 ns). Its ``clk_trunk_west_net`` kept the 3.14 um single-width piece.
* Top run 84 (9032f43): run 83's database through the antenna stage, then the new trunk taper
  stage (``flow/trunk_taper.tcl``) and final. The router draws a net with a non-default rule
  at the default width within about two Metal2 tracks of the outline of a cell whose pin it
  reaches: the piece ran from a Via1 1.68 um above ``clk_trunk_west``'s bottom edge to 0.84 um
  above its top edge, 3.14 um with its end extensions (run 63's 2.72 um piece, on the branch
  that left southward, fits the same rule). The stage widened it to the rule's 0.4 um; the
  nearest other Metal2 lies 0.66 um from the widened piece, against the rule's 0.42 um
  spacing. The stage refuses a piece with another shape within the spacing (seen on run 83's
  database with the spacing taken 0.3 um larger) and checks that the rewritten wire differs
  from the old one in that piece alone.

The top's sign-off on run 84 (``build/signoff84``, 6 threads, steps ``luxor_snp-abstract`` and
``luxor_snp-signoff`` with ``SIGNOFF_BUILT=1``, the partition's sign-off run being run 81's)
passes, 32 checks in 1 h 12 min (``runs/signoff_luxor_snp_run84.txt``): setup +0.247 ns at
``u_merge.out_data[9]`` (from the ``out_ready`` port), hold +0.077 ns at the working memory's
data inputs, DRC and LVS clean. The CMAC's worst register is ``qq_high[22]`` at +0.285 ns.
``make signoff-checks`` on run 84 (``build/checks84``) then passed all 13 steps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 81
     - Run 84
   * - Top setup, sign-off (ns)
     - -0.057 (one endpoint)
     - +0.247
   * - Top hold, sign-off (ns)
     - +0.072
     - +0.077
   * - Top setup by the flow's count, final (ns)
     - -0.27 (TNS -0.30)
     - +0.07 (TNS 0)
   * - Flat timing, setup at slow (ns)
     - -0.269 (``qq_high[22]``)
     - +0.001 (partitions' ``sum_a1[17]``, as in release run 71)
   * - Flat timing, hold at fast (ns)
     - +0.055
     - +0.056
   * - Flat clock skew and insertion delay (ns)
     - 0.544, 3.063
     - 0.544, 3.067
   * - Top Metal1 EM (share of the bound)
     - 49.1%
     - 48.6%
   * - Longest single-width piece of a top trunk net (um)
     - 3.14 (trunk check fails)
     - 3 at most (trunk check passes)
   * - Top cell area (um2)
     - 631,604
     - 631,604

The ``signoff/pending`` rows of run 81 are gone. Run 82's sign-off showed that a pending row
under which nothing fails any more fails the slack check, so run 81's two sign-off rows were
taken out of the run-84 worktree before its sign-off started; its three own-script rows, which
the sign-off run did not judge, were taken out once the own scripts had passed.
