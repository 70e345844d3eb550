=========================
Luxor-SNP design review
=========================

Before any design work the plan was checked by working concrete cases through it and
recomputing its budgets. Rows R1 to R13 are the faults found in the plan as first
written, and S1 to S3 those found in a second pass over the corrected plan. Each was
fixed in the plan and in the specification. Bench runs are named as they are selected
on the bench command line (``+test=NAME``), and their present results follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``out_ready`` is taken through a port flop. The beamformer takes beat D0 at
       edge k, but the output register only learns of it at edge k+1 and shows D0
       again, so it is taken twice. ``snap_out_ready`` between merge and partition has
       the same fault.
     - serious
     - An incoming ready drives only the load enable of the output register beside it
       (3.0 ns inside for ``out_ready``). An outgoing ready comes from a register.
     - ``+test=backpressure`` (``out_ready`` random every cycle, every beat once and in
       order), port timing in sign-off
   * - R2
     - With the even channels disabled, a disabled snapshot sent straight to the
       in-order merge waits about 165 cycles behind the enabled residual ahead of it,
       and the input slows to about 90 cycles a snapshot against 71.7.
     - serious
     - A disabled snapshot goes to its own partition and leaves as its own residual
       with no update.
     - ``+test=disabled`` at full input rate, with its interval figure
   * - R3
     - Configuration crossed as a toggle. After one beta write the toggle is 1, so
       ``rst_n`` alone resets the follower to 0, sees a change and takes the value.
       After two writes it keeps the default while read-back shows the written value.
     - serious
     - Four-phase request and acknowledge. After either reset the ring node sends every
       register again and ``in_ready`` stays low until the core has them.
     - ``+test=ring_write`` (``rst_n`` alone after one and after two writes),
       ``+test=reset_core``, ``+test=reset_ring``, all against the model
   * - R4
     - Writing interval 16 over counters staggered across 0 to 1,023 with a
       greater-or-equal compare makes 63 channels due in one round, 20,480 cycles
       of Gram-Schmidt work, and away snapshots hold the input to about 80
       cycles a snapshot.
     - serious
     - A new interval reloads each counter with its stagger at the channel's next
       snapshot. The shortest interval at which the rate is guaranteed is stated (16).
     - ``+test=workload`` with interval 16 written during traffic, and its interval
       figure
   * - R5
     - With a 40 dB interferer the interference entry of P is about 2^17 below the
       noise entries and truncates to zero in an 18-bit operand, so that column stops
       tracking. On a quiet channel P doubles every 69 snapshots at beta = 0.99 until
       it wraps and d turns negative.
     - serious
     - P in 21-bit mantissas with a shared 6-bit exponent, products shifted before
       accumulation, saturating accumulators, d clamped to at least beta, 1/beta
       skipped at the exponent ceiling.
     - The model's suppression table at 30, 40 and 50 dB against floating point,
       ``+test=quiet_strong`` (zero snapshots at beta 0.5 up to the exponent ceiling,
       then a 40 dB interferer)
   * - R6
     - With two buffers a queued snapshot loads during the previous compute and ends
       about 466 cycles after its first beat. A full output buffer also stalls the next
       residual phase.
     - serious
     - A partition admits a new snapshot only when the CMAC is idle or its snapshot
       has reached step 233 of 248, and the residual overwrites x in the snapshot
       buffer.
     - The sequencer's 272-cycle assertion in every run, notably ``+test=workload``
       and ``+test=backpressure``
   * - R7
     - Partition p waits for the swap of the away channel at the head of the order
       FIFO, the Gram-Schmidt unit waits for partition q to reach a snapshot boundary,
       q is stalled mid-snapshot on a full output buffer, and the merge waits for p.
     - serious
     - Compute never stalls inside a snapshot, swaps use snapshot boundaries, and the
       arbiter serves first a partition whose waiting snapshot needs an away channel.
     - ``+test=deadlock``, replaying this order at interval 16 with a burst of one
       channel, then of one channel in another partition
   * - R8
     - The grid was drawn with vertical Metal5, against the kit's direction. It would
       cut the only horizontal signal layer over the SRAMs and run parallel to their
       vertical Metal4 supply pins.
     - serious
     - TopMetal1 vertical straps as partition pins, horizontal Metal5 over the SRAMs
       only, TopMetal2 north-south straps over the partition pins with via arrays, and
       a two-layer edge ring joining the taps.
     - Floorplan check script (layers and directions), grid and IR checks of sign-off
       at both levels, EM script
   * - R9
     - The three macros need about 2,165 um of edge against a 1,450 um partition, and
       the P macro's pins would face the second basis macro.
     - minor
     - First basis and P macros side by side at the far edge, second basis mirrored
       below the first across a 180 um channel. The partition width is now set from the
       first synthesis (specification, Floorplan).
     - Floorplan check script (positions, orientation, pin sides), global-route
       overflow at the first placement
   * - R10
     - 13,000 cells at the partition's density plus two 64x64 macros fill a
       2,940 x 200 um spine to 66%.
     - minor
     - Spine height and die size set from the first synthesis of the top
       (specification, Floorplan), which came out twice the planned cell count.
     - Utilization per region at the first top placement
   * - R11
     - A beta write that crosses at slot 150 gives d the old beta and the P update the
       new 1/beta, in a snapshot that depends on synchronizer timing.
     - minor
     - Beta and 1/beta are latched at the start of each snapshot, and
       ``APPLIED_COUNT`` lets the bench see when a change took effect.
     - ``+test=ring_write``, bit-exact against the model, with writes sent back to back
       while a snapshot is open
   * - R12
     - Channel 7 sends five beats, then channel 8 sends eight. A plain beat counter
       puts three channel-8 beats into channel 7, or a dropped snapshot leaves an
       order-FIFO entry that never gets an output.
     - minor
     - A tag change ends the snapshot short. It is dropped before any write-back, gets
       no order entry (pushed at the eighth beat) and is counted.
     - ``+test=short``, short snapshots in mid-traffic
   * - R13
     - BIST starts while a basis is away. The March run overwrites the working memory
       and the pending store writes the pattern back as a basis.
     - minor
     - Entry drains the partitions, swaps and merge first. Macro enables are low one
       cycle around every ``A_BIST_EN`` change, and counters, away flags and the
       Gram-Schmidt unit are reset afterwards.
     - ``+test=mbist`` during traffic at interval 16, then traffic again against the
       model
   * - S1
     - A signal after a long quiet period. P has grown by 1/beta per snapshot to about
       2^24, the signal gives y of about 2^10, and rounding in g h^H leaves P slightly
       negative. The clamp of d to beta hides it and the channel never recovers. The
       bit-exact model does the same, so the RTL comparison passes. An interferer that
       appears on a channel that has tracked only noise fails the same way.
     - serious
     - The exponents of P and h are lowered together, first from a bound on y^H h and
       again from the computed y^H h when it exceeds 16, and P is reloaded when the
       unclamped d is below beta / 2 or a stored diagonal entry is not positive.
     - ``+test=quiet_strong`` (at least 20 dB of suppression after the exponent
       ceiling), the model's suppression table against floating point
   * - S2
     - A BIST request three beats into a snapshot. Entry holds ``in_ready`` low and
       waits for idle, which never comes because the open snapshot can never finish.
     - serious
     - The distributor keeps accepting beats until the open snapshot has its eighth
       beat, then holds ``in_ready`` low.
     - ``+test=mbist`` with a request after each of the eight beats
   * - S3
     - ``ring_rst_n`` arrives asynchronously while the core captures held
       configuration, and the reset changes the bits being captured.
     - serious
     - Held-data registers have no reset and load on ``ring_clk`` only while the
       request and the synchronized acknowledge are both low. Status is held the
       same way.
     - ``+test=resets_min``, a beta write cut by ``ring_rst_n`` in each ``clk`` cycle
       of its crossing

The budgets that hold were recomputed as well: the SRAM read into a flop at its pins
(about 0.8 ns of slack at the slow corner), SRAM control setup, the work hidden in the
residual phase (33 of 72 cycles), BIST (15 operations per address, about 3,840 cycles
plus entry and exit, against 20,000), clock insertion delay (about 3.5 ns against 5.1),
static IR drop and pins per edge.

Later changes
=============

The architecture changed after the review: the shortest interval went from 8 to 16 cycles,
each partition keeps one snapshot buffer, both levels came out near twice their planned cell
counts, Gram-Schmidt takes 542 cycles a channel, the partition lowers P and h a second time,
the distributor holds ``in_ready`` low for BIST entry after an open snapshot's eighth beat,
and the clock tree taps each memory's clock ahead of its read-data registers. The changed plan
was reviewed the same way, from the requirements and the specification alone, with a cycle
model of the documented rules (63.15 cycles a snapshot at interval 16, against 63.46 in the
bench). Rows C1 to C8 are its findings. C1 is closed by correcting the planned size, C5
and C6 are fixed, C4 and C7 are answered in the specification, and the others are open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - 44,000 cells per partition after synthesis is 16% over the 38,000-cell ceiling
       before repair and the tree add 12 to 15%. The core would be 62% full against the
       53% derived, and the top's 27,800 cells are 7% over its 26,000.
     - serious
     - Closed. The planned size is now the measured one, 44,468 cells per partition after
       synthesis (run 41) and 27,935 at the top (run 42), with no function cut and nothing
       added (specification, Data flow). The floorplan is derived from that size, and
       the partition ends at 53.1% on its final database. Sign-off's size check allows 1.5
       times the ``cells`` setting of 38,000 and 26,000, and passes at both levels.
     - size check of sign-off at both levels (runs 41 and 42), utilization script (run
       41), floorplan check
   * - C2
     - A memory clocked 0.45 ns ahead of flops at 3.5 ns insertion, with 5% derates,
       spreads 3.5 x 1.05 - 3.05 x 0.95 = 0.78 ns, over the 0.7 ns skew limit, unless
       the shared trunk is credited.
     - medium
     - Fixed. The advance is removed: each memory is clocked from the net that drives
       its read registers' leaf, and the ECO rounds balance the memories' clock buffers
       with the leaves on the extracted routes. The specification states the skew
       definition. In partition run 43 with top run 47 the memories' mean arrival lies
       within 0.14 ns of their level's flops at the slow corner (partitions 3.03 against
       2.89 ns, top 3.30 against 2.97 ns) and within 0.22 ns at the fast. The chip's
       skew is still over (1.211 ns at the slow corner), set by top flops at the spine's
       west end against partition flops, not by a memory.
     - ``make clock-report`` on sign-off runs 43 (partition) and 47 (top), both corners
   * - C3
     - The advance is set at the slow corner, but the memory input hold it serves is at
       the fast corner, where the same buffers give about half of it. The setup of
       address, data and BIST inputs loses the full 0.45 ns at the slow corner.
     - medium
     - Fixed as far as the advance goes: there is none at either corner, and the memory
       inputs meet setup at the slow corner in both levels. The hold the advance served
       is repaired with buffers. The partition meets hold at the fast corner (+0.048 ns);
       the top misses it by 0.062 ns at 18 inputs of one working memory (sign-off of run
       47), which stays open as a sign-off row.
     - sign-off runs 43 (partition) and 47 (top), hold at fast and setup at slow, func,
       shift and mbist
   * - C4
     - With one buffer, ``out_ready`` low for 300 cycles and high for 300 gives 75.0
       cycles a snapshot (63.3 with two buffers), against 71.7, while the beamformer
       still takes 4.5 times the output rate needed.
     - medium
     - Stated, with one buffer kept. Equal low and high stretches keep the rate up to 140
       cycles each (150 gives 75.0), because each pair passes only the four waiting
       residuals. Longer low stretches need about seven times their length high
       (specification, Throughput).
     - ``+test=backpressure`` with 140-cycle stretches, 70.00 cycles a snapshot against
       at most 71.7
   * - C5
     - A BIST request waits for an open snapshot's eighth beat. If the channelizer
       stops after three beats, or the beamformer holds ``out_ready`` low, entry never
       ends and ``BIST_CYCLES`` saturates.
     - medium
     - Fixed. After 512 consecutive cycles of the drain with no beat moving at the input,
       into a partition or out of one, and with the Gram-Schmidt unit idle, the distributor
       ends the open snapshot short (counted in ``SHORT_COUNT``) and the March run starts without
       waiting for the residuals, which stay in place through it. Every snapshot in a
       partition has finished its compute by then (specification, Memory BIST,
       Standstill).
     - ``+test=mbist`` with the input stopped after three beats, and with ``out_ready``
       held low, a residual in every partition and three beats in the distributor. Both
       runs take 4,630 cycles against the 5,000 that the bench allows, and the residuals
       held through the run are checked against the model
   * - C6
     - INTERVAL still accepts 8 to 15. At full input rate, interval 8 gives 91.7 cycles
       a snapshot and 11 gives 85.8 over the worst window of 64, against 71.7.
     - medium
     - Fixed. The ring node clamps every write to 16 to 1024, as the specification
       (Re-orthonormalization) and the interface (Register ring) now state. The runs for
       R1, R7 and R13 now use interval 16, and no run writes a lower value except to
       check the clamp.
     - ``+test=ring_write`` writing 8 and 15 and reading 16 back, and writing 1025 and
       0xFFFF and reading 1024
   * - C7
     - The Gram-Schmidt phase table sums to 543, not 542, and assumes read data three
       cycles after acceptance where the partition gives six. That makes 546 cycles and
       64 x (546 + 544) = 69,760 against 69,632.
     - low
     - Derivation redone from measured phases. A channel takes 551 cycles (fetch data
       38 cycles after acceptance) and at most 1,055 with both boundary waits. At
       interval 16 four channels fall due together every 60 block snapshots, 4,220
       cycles of work in 4,302 at the required rate, while interval 15 gives groups of
       five (specification, Gram-Schmidt unit, Schedule).
     - ``+test=workload``, 63.46 cycles a snapshot with 56 swaps
   * - C8
     - The second lowering also fires during steady tracking: over ten seeds the worst
       suppression at 50 dB goes from -45 to -36 dB (mean -60.0 to -56.5 dB).
     - low
     - Open. Apply it only at a high exponent, or raise its threshold.
     - model suppression table at 50 dB over ten seeds, with a floor on the worst seed

The review of the top floorplan's working memory stack, from the requirements, the
floorplan section and the runs it cites, found the faults in rows F9 to F11. F10 and F11 are fixed, F9 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F9
     - 96 top nets reach both west partitions at the same x: ``gs_write_data`` (64),
       ``cfg_beta`` (16), ``cfg_interval`` (11), ``gs_command_slot`` (4) and
       ``gs_command_store``. Their pins lie at x 474.72 to 918.72 um on the south row's
       edge (y 1,024.38 um) and on the north row's (y 1,477.98 um), so each of these nets
       spans the stack (x 216.42 to 1,000.90 um, y 1,141.56 to 1,361.00 um), as do the
       18 shared reset, BIST, initialization and scan control nets (940.32 to 988.32 um)
       and the clock to both west partitions' pins at 930.72 um. Over the memories only TopMetal1
       runs north to south (71 tracks between 767 and 1,001 um, fewer under the strap
       vias), so the rest turn round the stack's east end, where the 128 read-data nets
       and the memories' inputs leave the channel. Run 47 has all 88 of its congested
       global-route cells (103 overflows) inside x 223 to 1,001 um and y 1,130 to
       1,325 um, 52 of them between x 943 and 1,001 um, with ``gs_write_data``, the read
       data, the CMAC's nets and the trunk to the west partitions (``clk_trunk_west``)
       among their sources. The plan names only the snapshot crossings as ranges the
       stack must clear.
     - serious
     - Open. No place in either column clears every pin group, because the widest gap
       between them (1,009.92 to 1,678.08 um, 668 um) is narrower than the stack with its
       keep-outs (792.48 um). We recommend driving each row's copy of these nets from its
       own side of the stack, so that no net has pins both north and south of it, and
       listing in the plan the partition pin groups that lie over the stack.
     - open
   * - F10
     - The floorplan check accepts the stack when its east edge is west of 1,678 um and
       the channel is at least 80 um. A stack placed at x 20 um, over the west
       partitions' snapshot input pins (10 to 185 um), passes, although the plan says
       the stack keeps clear of them.
     - low
     - Fixed. The check holds the stack with its 4 um keep-out clear of the snapshot
       pin ranges (west of 1,678.08 um and east of 182.88 um). With the stack moved to
       x 20 um on run 47's placed database it fails (three checks fail); the pin groups
       of F9 are not checked, since F9 is open.
     - ``scripts/check_floorplan.tcl`` on run 47 (pass) and on its copy with the stack
       at x 20 um (fail)
   * - F11
     - The Floorplan section's opening paragraph still places the working memories side
       by side in the middle of the spine, and its figure draws them in a row with a gap
       at the centre, while its Top part and the floorplan script stack them at the
       spine's west end. A reader checking macro positions finds two answers in the
       same specification.
     - low
     - Fixed: the figure and the opening paragraph show the stack.
     - the Floorplan section

The review of the hand-off views and of the records of make signoff run 68, ahead of release
1.1, found the faults in rows H1 to H6. H1 and H6 are fixed, H2 is answered survivor by
survivor, H3 and H4 have their cause recorded, and H5 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The block's timing model reads ``in_data[0]`` setup 2.203 ns against 2.084 ns on the
       netlist and hold 0.960 ns against 0.734 ns (func, slow, run 68), so a chip timer would
       pass an input path that the netlist fails. Only five ports in one mode and corner were
       compared. ``write_timing_model`` leaves the derates out of the checks, the boundary
       constraints put the driving cell on the model's lumped clock pin, and the clock tree
       saw an ideal slew. On all ports, outputs were up to 0.069 ns optimistic at hold (one
       table for late and early) and ``rst_n`` 2.518 ns (the tree counted into a bound that
       ignores clock latency).
     - serious
     - Fixed in ``flow/handoff.tcl``. The checks carry the derates' share, inputs take the
       netlist's slews with no driving cell, outputs get an early arc, and reset checks are
       the bound less the netlist's slack. No port is more than 1 ps optimistic, and the
       pessimism by port group is in the integration notes.
     - ``make handoff-view-check`` over every signal port, mode and corner: fails on the views
       of release 1.0's rule (2,878 optimistic checks), passes on the release run's
   * - H2
     - Sign-off's mutant check passes but leaves 16 survivors, several in control decisions
       (the arbiter's ``take``, the sequencer's slot update, ``load_beat`` in ``beta``,
       ``!enabled[b]`` in ``skipped_restart``, ``open_found`` in ``buffer_left``,
       ``!command_ready`` in the swap port, ``urgent``, ``init_busy`` at the swap boundary, the
       order FIFO's pop).
     - medium
     - Six are killed: two by new tails of ``disabled`` and ``ring_write``, four by a
       port-level partition bench (``+test=swap_port``). Seven are argued from the RTL to be
       invisible at every input. Three stay open (the TAP status receiver, the arbiter's
       ``take``, the P exponent floor), with their reasons in ``runs/bench.rst``.
     - sign-off ``mutants`` at both levels, top control 17 of 20 and partition 19 of 20 (15
       by the design's own bench, which binds at a release)
   * - H3
     - On the same netlists and SPEFs the sign-off reads setup at +0.144 ns (partition) and
       +0.243 ns (top), and the flow at +0.00 ns and +0.10 ns. The sign-off times the cells
       with the flow platform's Liberty (revision 0.1.3), whose pin capacitance ranges have
       equal ends. The flow, the partition's views and flat timing read the kit's 0.1.4, where
       late paths take the upper end of each range, which costs 0.13 to 0.25 ns a path. Under
       0.1.4 the partition's own port budget also misses hold in shift mode at the fast corner
       by 0.011 ns (``bist_enable`` into ``bist_enable_pin_reg``), where flat timing, with the
       top's BIST controller driving the port, meets it.
     - medium
     - Cause recorded (``runs/margins.rst``). The sign-off's library is not the project's to
       set. The margins under the kit's library are the flow's and flat timing's, and flat
       timing in every mode and corner is a step of ``make signoff``.
     - sign-off timing script run again with each library, release run's flat-timing step
   * - H4
     - Flat setup is met by +0.001 ns at ``sum_a1[17]`` in each partition, which the
       partition's own sign-off reads at +0.168 ns. The whole gap is the cell library of H3.
       The top's clock at the partition pin (0.945 ns late, 0.842 ns early, 0.032 ns of slew)
       is common to launch and capture, so CRPR takes it back and it changes the slack by
       nothing.
     - low
     - Cause recorded (``runs/margins.rst``). The path would need 0.167 ns less data delay
       to keep the block's own margin under the kit's library. The partition's constraints
       budget no clock latency at its pin, which matters only for paths across its boundary.
     - flat-timing step of ``make signoff``, path split in ``runs/margins.rst``
   * - H5
     - The top's worst Metal1 rail reads 67.1% of the EM bound (53.9% in run 64). Two
       sibling ``sg13g2_buf_16`` of the main clock tree (``clkbuf_5_18_0``,
       ``clkbuf_5_19_0``, 155 uA at 1.25 times) sit back to back across one ``VDD`` rail 6.8 um
       from its via stack, and 80% of their current runs on 0.44 um of rail. A pair at a stack's
       edge would reach about 84%. None of the sizing moves, the region feed or the trunk
       keep-outs placed them; the tree's legalization did, after a changed global placement.
     - medium
     - Open. The fix is a flow change in the clock-tree stage that moves the upper of two
       overlapping strong clock buffers in adjacent rows one row further up, with its own top
       build and sign-off run (about 55% expected on run 68's currents).
     - ``scripts/em_check.py`` at both levels in ``make signoff``
   * - H6
     - After a BIST start that a core reset drops, the TAP clears busy as soon as the start
       handshake ends, because its count of status words is still full from before. For about
       four ``tck`` cycles a poll of ``MBIST_STATUS`` reads busy 0, done 0 and fail 0, where the
       TAP section promises busy until the second status word after the request. If the core
       took a start in the one ``clk`` cycle in which a ring-started run ends, the same race
       might show the previous run's done.
     - low
     - Fixed with row I3: the TAP counts the status words from every start request and
       again from the end of its handshake.
     - bench run ``reset_core`` (row I3)

Results
=======

The bench has been run on the RTL, each run compared bit for bit with the model. The
floorplan check script passes on both placed databases (partition utilization 53.8%, spine
54.9%), except the grid connectivity check at the top (R8). Global routing, IR drop, the
EM script and the port timing of sign-off (R1) have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Result
     - Notes
   * - ``workload``
     - pass
     - 63.46 cycles a snapshot at interval 16, with 56 swaps
   * - ``disabled``
     - pass
     - 61.16 cycles a snapshot
   * - ``mbist``
     - pass
     - 6,908 cycles for the longest of eight runs, each started inside a snapshot with
       the Gram-Schmidt unit busy, and 4,630 for each of the two standstill runs (C5)
   * - ``backpressure``
     - pass
     - 70.00 cycles a snapshot with ``out_ready`` low and high in turn for 140 cycles, and
       the order FIFO filled with the five snapshots that one buffer a partition allows (13
       with three buffers, in ``make order-fifo``)
   * - ``deadlock``, ``short``, ``ring_write``
     - pass
     -
   * - ``reset_core``, ``reset_ring``, ``reset_tap``, ``resets_min``
     - pass
     - ``resets_min`` also from random start states
   * - ``quiet_strong``
     - pass
     - 33.9 dB of suppression after the exponent ceiling, against 20 dB required

Simulation at the ports of release 1.1 found the design faults in rows I1 to I3, all in the
top's BIST entry and TAP. Each is fixed in the RTL and has a bench run that fails on release
1.1 and passes now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - I1
     - A snapshot that BIST entry ends short after a standstill misframes every later
       snapshot of the same channel. The distributor took the channelizer's next beat after
       the run as the first beat of a new snapshot, so each later residual was made of the
       tail of one sent snapshot and the head of the next, until the tag changed.
     - high
     - Fixed: the cut snapshot stays open as discarded with its tag and beat count, and its
       remaining beats are dropped after the run (Snapshot distributor).
     - bench run ``short`` (both cases, cut after one to seven beats)
   * - I2
     - A beat accepted at the pins in the last cycle before ``in_ready`` fell for a standstill
       restarted the still count, lowered ``abandon`` and opened the input again. Thirteen
       more beats were taken, ``SHORT_COUNT`` rose by 2 for one cut and the March run waited
       for a second standstill (4,907 cycles against 4,630).
     - medium
     - Fixed: ``abandon`` stays up to the end of the drain, the open snapshot is ended once no
       beat can still arrive, and a beat that arrives under ``abandon`` is not counted as
       movement (Memory BIST, Standstill).
     - bench run ``mbist`` (sweeps across the time-out)
   * - I3
     - A TAP start made while ``rst_n`` is low was ignored without setting busy, so a poll at
       the third ``tck`` edge after the reset read the previous run's result (busy 0, done 1,
       cycles 4,119) as if the new start had run and passed.
     - medium
     - Fixed: every start request sets busy in what the TAP reports, and the status words are
       counted from it (TAP, Status).
     - bench run ``reset_core`` (captures at the third and fourth ``tck`` edges)
