# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![The top with the partitions merged in (top run 86 against partition run 86): the four partitions outlined in blue, the 14 SRAMs in orange, standard-cell area in green, signal pins in red (make layout-picture)](runs/luxor_snp_floorplan_run86.png)

**The current design is release 1.1 with the BIST entry and TAP status fixes of review rows I1
to I3 (`runs/bist_entry.rst`), with diodes at the inputs of the top's memories. Partition run
86 (commit 7d2435f) and top run 86 (commit 753feeb to its route stage, then 8c316e9, whose flow
is the same) give SIGNOFF PASS at both levels and pass every own script, and the top's GDS
passes the stricter antenna check (`runs/memory_antennas.rst`).** The partition of run 86 was
rebuilt from an empty build folder with run 85's flow and gives run 85's sign-off figures; the
top of run 86 was built with run 85's flow and the diodes at its memory inputs (556 of them,
placed and routed by its antenna stage).

- Antennas in the GDS: a stricter copy of the kit's antenna deck, which counts the metal and
  gates inside the memories and partitions (`scripts/antenna_gds.sh`, step
  `luxor_snp-antenna-gds` of `make signoff`), passes on top run 86's GDS: no gate is over 220,
  and two gates read 203 on Metal4 against 200, which the deck's copy lets stand up to 220
  (the A input of the buffer `wire23231`, net `gs_request[2]`;
  `runs/antenna_gds_luxor_snp_run86.txt`). In run 85's top GDS the
  deck read 241 on Metal5 against 200 at `u_gram_schmidt.u_memory0.u_macro/A_ADDR[1]`, an
  input with no diode; a memory's LEF does not give its own wire from the pin to its gates, so
  `check_antennas`, sign-off's antenna check, passed it. The top's antenna stage now puts a
  diode in front of each input of its two memories (`flow/block_antennas.tcl`).
- The partition passes sign-off (SIGNOFF PASS, 30 checks): setup +0.144 ns, hold +0.019 ns, DRC
  and LVS clean (`runs/signoff_snp_partition_run86.txt`). Under the kit's own cell library,
  which the flow reads, its setup margin is +0.0006 ns (open items).
- The top passes sign-off (SIGNOFF PASS, 32 checks): setup +0.265 ns (`u_merge.out_data[9]`,
  from the `out_ready` port), hold +0.078 ns, DRC, LVS, antenna, IR, electrical, clocks,
  crossings, rtl, gate simulation with BIST, faults, coverage, mutants, levels and rebuilt
  among them (`runs/signoff_luxor_snp_run86.txt`).
- Own scripts, all 14 steps pass on run 86: the scan flush through all chains, the four-state
  reset simulation, flat timing (setup +0.001 ns at the partitions' `sum_a1[17]` under the
  kit's library; hold +0.056 ns), the flat clock report (skew 0.546 ns, insertion delay 3.069
  ns), utilization, supply EM (top Metal1 49.0%), the clock trunks at both levels, the
  floorplan and scan check and the GDS antenna check on the top's GDS.
- Hand-off: `make handoff` and `make handoff-view-check` passed on the final databases and
  sign-off runs of top run 84 and partition run 80, which make signoff run 85 rebuilt: supply
  EM, IR drop over both levels, insertion delay, the memory BIST in a gate simulation of both
  final netlists together (4,119 cycles, fail 0) and every timing model against the netlist
  (`runs/handoff_*.txt`). They were not run again on run 86, whose top has the memory diodes;
  its abstract is the committed one (sign-off's `rebuilt` check).
- Not run on this state: the release bars (`signoff run --release`).

**Release 1.1 (tag `v1.1`, commit e829d13) is signed off at its targets** with the faults of
rows I1 to I3 (release run 71, `runs/release_1.1.rst`): SIGNOFF PASS at both levels and in the
release bars, every own script passing, and hand-off views and reports of its own. Release 1.0 (tag `v1.0`, partition run 53, top run 54,
`runs/release_1.0.rst`) was not signed off. The margins that the records leave thin are
explained in `runs/margins.rst` and listed under the open items below.

**RTL freeze:** the RTL is frozen at commit 9cd46bb. From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`. Four such changes followed:
the core configuration's apply enable takes the distributor's drained state (top run 51's
setup path), the P write-back shift amount of the partition's sequencer is registered in four
copies (partition run 53's setup path), and the inverse square root counts leading zeros by a
tree (the top's worst path from run 53 on), all in `runs/clock_and_route.rst`; and the BIST
entry and TAP status fixes of review rows I1 to I3 (failing port-level tests of release 1.1,
`runs/bist_entry.rst`).

## Targets and measured results

Figures come from partition run 86 and top run 86 and their sign-off runs and own-script steps (`build/signoff86`, `build/checks86`, in a clone of commit 8c316e9), unless another run is named; `runs/runs.rst` has every run.
Timing figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup +0.144 ns, hold +0.019 ns | met | `signoff run`, step `snp_partition-signoff` of run 86 |
| Core clock 140 MHz (7.142 ns), partition | by the flow's count at the sign-off's slow capacitance: +0.00 ns after the useful-skew stage, TNS 0, hold +0.05 ns | met | flow, partition run 86 |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup +0.265 ns, hold +0.078 ns. Flow, at the sign-off's slow capacitance: -0.42 ns after the route stage, -0.30 and -0.27 ns after the two ECO rounds, +0.05 ns after the sizing stage and final (TNS 0), hold +0.06 ns | met | `signoff run` and flow, top run 86 |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`; sign-off benches of runs 85 and 86 |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae; sign-off benches of runs 85 and 86 |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic | met at RTL and in gate simulation of the final netlists | bench `+test=mbist`; sign-off gatesim, runs 85 and 86 |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.4% and 96.4%; top 97.9% and 95.7% | met | `signoff run`, runs 85 and 86 |
| Mutants, 85% (control 70%) | partition 28 of 30 in run 85 and 27 of 30 in run 86 (control 19 of 20, 15 by the design's own bench, which binds at a release); top 26 of 30 (control 17 of 20) in both. Every survivor of run 85 is killed or argued in `runs/bench.rst`; partition run 86's survivor 4 (a constant bit of `lead = bit_index[5:0]` in the reciprocal unit) is not (open items) | met | `signoff run`, runs 85 and 86 |
| Partition utilization 53% | 53.0% final (`scripts/utilization.py` passes, 53 +- 3%); spine 43.5% | met | `scripts/utilization.py`, run 86 |
| Outline about 3:2 | 3,761.76 x 2,502.36 um, 1.50 (120-row spine), 9.41e6 um2 against the 9.45e6 goal; partition 1.871e6 um2 against 1.88e6 | met | `scripts/utilization.py` and sign-off goals, run 86 |
| Channel between partitions at most 40 um | 39.84 um | met | `scripts/utilization.py`, run 47 (the floorplan is unchanged since) |
| Pins: input west, output east, ring, TAP and clock south | as specified; the working memories' channel 90.7 um, their keep-out clear of the snapshot pins; signal wires at or below TopMetal1 | met | floorplan check on the final databases, run 86 |
| Partition cells: sign-off's `cells` setting 38,000, of which its size check allows 1.5 times | 44,477 after synthesis (the planned size, review row C1); 34,040 in the size check's count, buffers and ties aside, against 57,000 | met, the size check passes | sign-off size check, runs 85 and 86 |
| Top cells: sign-off's `cells` setting 26,000, of which its size check allows 1.5 times | 28,331 after synthesis (the planned size, review row C1); 26,460 in the size check's count, buffers and ties aside, against 39,000 | met, the size check passes | sign-off size check, runs 85 and 86 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 3.069 ns at most; skew 0.546 ns with the derates and the shared path credited (0.274 ns at one derate) | met | step clock-report, run 86 |
| Static IR drop 1.1% top, 0.5% partition at the workload's power (the 2% at 1.25 times peak, shared between the levels) | partition 0.142%, top 0.588% (`VSS`, 0.356% on `VDD`), as sign-off reads them | met | sign-off ir, run 86 |
| EM under 70% of the derated DC limit, trunks double width and spacing | partition Metal1 48.1%, top Metal1 49.0%, top straps TopMetal2 57.5%, TopMetal1 46.6%; a standard cell's own pin metal is listed, not judged. Every trunk net of both levels is routed at double width and spacing, with single-width tapers at pins of 3 um at most | met | `scripts/em_check.py`, `scripts/trunk_check.tcl`, run 86 |
| Setup and hold at slow and fast corners after routing, DRC, LVS | setup and hold met at sign-off at both levels; DRC, LVS and `check_antennas` pass at both levels. In the top's GDS, with the partitions' and memories' own metal and gates counted, no gate is over 220 and two read 203 on Metal4 against 200, which may stand up to 220 (a stricter copy of the kit's antenna deck, the one `scripts/antenna_gds.sh` runs). Flat timing across the hierarchy, with the sign-off's SPEFs at their stated capacitance unit: setup +0.001 ns at slow in func and mbist (the partitions' `sum_a1[17]`, under the kit's library), met in shift and at fast; hold +0.056 ns at fast | met | sign-off, steps flat-timing and luxor_snp-antenna-gds, run 86 |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist and of the partition's final netlist (6,908 cycles at most), and in a gate simulation of both final netlists together (4,119 cycles from idle, fail 0, all five unit flags clear, `runs/handoff_bist.txt`) | met | `signoff run`, runs 85 and 86; `make handoff-bist` on top run 84's databases |
| Memory BIST finds faults | stuck-at, transition, coupling and deceptive read destructive faults planted in the basis, correlation and working memory wrappers: each fails the `mbist` run (12 of 12 at the top, 8 of 8 at the partition), and the clean bench passes | met at RTL | sign-off `faults` and `bench`, runs 85 and 86 (`runs/bist_faults.rst`) |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation passes through the four chains of the final partition netlist and through all 20
chains of the top's final netlist, as steps of the own checks of run 86. The four-state reset
simulation (`scripts/xcheck.sh`) passes on the RTL.

Open items and weaknesses:

- The GDS antenna check passes top run 86 with two gates at 203 on Metal4, within the 220 that
  may stand (the A input of the buffer `wire23231`, net `gs_request[2]`); a new top route can
  move such a net over 220, which the check then fails.
- The partition's memory inputs have no diodes of their own (`snp_partition_MEMORY_ANTENNAS` is
  empty): the partition is left as signed off. The stricter deck found nothing inside the
  partitions of top run 86's GDS, but a new partition route can bring a fault there.
- The hand-off views and reports (`runs/handoff_*.txt`) are those of top run 84 and partition
  run 80; `make handoff` was not run on top run 86, whose memory diodes change its GDS, netlist
  and SPEF (its abstract is unchanged).
- Partition sign-off run 86 caught 27 of the 30 mutants of the full draw, where run 85, with the
  same RTL and bench, caught 28: survivor 4, bit 2 of the constant in `lead = bit_index[5:0]`
  of the reciprocal unit, is neither killed nor argued in `runs/bench.rst`, and why it survived
  here has not been looked into.

- The sign-off times the standard cells with the flow platform's copy of the cell Liberty
  (revision 0.1.3), whose pin capacitance ranges are collapsed, while the flow, the
  partition's views and flat timing read the kit's file (0.1.4). That alone made the
  sign-off read the partition at +0.144 ns and release 1.1's top at +0.243 ns, where the kit's
  library gives +0.0006 ns and +0.102 ns on the same SPEFs (`runs/margins.rst`). We plan with
  the kit's figures. Flat timing, a step of `make signoff`, reads the kit's library, so it
  stands in for the sign-off's timing reading under that library; in runs 85 and 86 it passes by
  0.001 ns, at the partitions' `sum_a1[17]`.
  Under 0.1.4 the partition's own port budget misses hold by 0.011 ns at `bist_enable` in
  `shift` at the fast corner, which flat timing, with the real driver, meets.
- The top's Metal1 rail of review row H5 reads 49.0% in run 86, but the flow change that the
  row asks for is not made, so a placement can bring the 67.1% of release run 71 back.
- The trunk taper stage (`flow/trunk_taper.tcl`) widens a piece only where no other shape
  lies within the trunk rule's spacing, and stops the flow otherwise; the router's habit of
  drawing a rule net at the default width near the pins it reaches is inferred from the
  geometry of runs 63 to 83, not from its source.
- Three mutant survivors are neither killed nor argued equivalent: the TAP status receiver,
  the arbiter's `take` (it only reorders swaps) and the P exponent floor (no run reaches it).
  The partition's bench kills four more, but a release counts only the design's own bench
  (`runs/bench.rst`).
- The timing model is checked at the boundary's loads and slews only, against the top's
  netlist with the partitions' timing views; on run 84 no port reads above the netlist at the check's three decimals, where 1 ps is allowed.
- BIST diagnosis stops at a group of three macros (a partition) or two (the working
  memories); the per-macro compare registers are on the scan chains, but no unload procedure
  has been written.
- The useful-skew stage (`flow/skew.tcl`) takes a buffer out again when its delay comes out
  longer than its register's room. At the top (run 67) that path crashed OpenROAD in
  `dbInst::destroy`, so the top does not take the stage; no partition register has taken that
  path. The stage moves registers up to 0.1 ns late by design; the flat clock report counts
  them (skew 0.544 ns).
- Clock skew is met since run 64. Three earlier whole attempts had missed it (runs 54, 58/60
  and 61, best 1.068 ns); the top's clock groups are balanced as wholes in its first two ECO
  rounds, which cost setup in the second round's routes (the sizing stage takes it back).
- OpenROAD crashed or stopped in five places, each worked round and none reduced further: a
  segmentation fault in the global router's net removal from `remove_buffers` (top run 57,
  partition run 62), `GRT-0232` from the router's updates inside the repair at global route at
  the top (run 63), `RSZ-0074` while buffering in a third top ECO round (run 63), a
  segmentation fault in the router's callback when cells were sized outside its incremental
  window (run 63), and the one in `dbInst::destroy` above (run 67). Routing only the nets that
  changed, with the others' wires kept, gave 408,000 router violations (experiment p66s).
- Review rows F9 (96 shared partition nets span the working memory stack), C8 and H5 of
  `doc/design_review.rst` are open.
- The flow's `final.gds` of the top joins same-named cells of the partition and the top; the
  hand-off GDS (`make handoff`) is streamed again without that fault, and neither has been
  through DRC or LVS as a whole, since both decks treat the partitions as black boxes.
- The top's `rtl` check compares some points (the Booth multipliers' stages) by 20,000
  random cycles only, not by proof, as the tool notes.
- The top stands close to its mutant bar (26 of 30). One survivor is the order FIFO's pop
  condition for a stage that the report does not name. At stage 12 or above it can never show,
  and at a stage of 4 to 11 only partitions with more than one snapshot buffer reach it. `make
  order-fifo` runs the bench with three buffers a partition, fills the FIFO to its 13 entries
  and catches that mutant at stage 8 in a scratch copy; it also runs the standstill cut of a
  stalled input at that depth (`cut_depth3`). Sign-off's bench runs the RTL's one
  buffer, where the FIFO fills to 5 (bench record, Order FIFO depth).

## Hand-off views

`make handoff BUILD=... BLOCKS=... SIGNOFF_RUNS=...` builds the views for chip integration from
the final databases and sign-off runs (see Use below), and `doc/integration.rst` tells the
top-level owner how to place, connect and time the block. The top's abstract and its pin table
are committed in `views/` and compared with each new build by the top's sign-off
(`[[rebuilt]]`). The GDS, the timing models and boundary constraints of each mode and corner,
the netlists and the SPEF are built, not committed. The reports that go with them are in
`runs/handoff_*.txt`, from `make handoff` and `make handoff-view-check` on the final databases
and sign-off runs of top run 84 and partition run 80, which make signoff run 85 rebuilt byte for
byte: supply EM, IR drop, insertion delay, the BIST results and the check of every
timing model against the netlist. They were not made again for top run 86, whose memory
diodes change the top's GDS, netlist and SPEF but not its abstract. Each tap's share of the EM bound is taken over the 24 um side
that a chip feed crosses (integration notes, supply taps).

## What is in the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers (SRAM, clock gate, synchronizers), `partition/`, `top/` |
| `model/` | Python reference model, bit-exact with the RTL, and the vector generator |
| `tests/cases/` | the bench's vectors, generated by `python3 model/make_vectors.py` |
| `tb/` | the self-checking top-level testbench and the partition's port-level bench |
| `constraints/` | SDC per level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `tests/antenna/` | the generator of the GDS antenna check's two test layouts |
| `scripts/` | the project's own checks: the GDS antenna check, floorplan and scan targets, four-state reset simulation, the order FIFO at its full depth, utilization, flat clock report and timing, supply EM, clock trunks, the BIST gate simulation of both final netlists and the timing model check |
| `designs/`, `signoff/` | sign-off configuration of both levels; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `runs/` | the runs table, run records and layout pictures |
| `views/` | the top's abstract and pin table as hand-off views, written by `make handoff` (flow/handoff.tcl) and checked against each build by the top's sign-off |

## Tools

The flow needs the tools installed on the project's machines: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Python 3 is needed only to regenerate
the vectors.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through
global placement with its constraint, macro and supply checks, `signoff run --early` on
both levels, the floorplan and scan check, the four-state reset simulation, the GDS antenna
check on two test layouts (it must fail on a gate under a plate with no diode and pass with
one, `tests/antenna/layouts.py`) and the order FIFO at its full depth.

Stages are built with `make LEVEL-STAGE`: `synth`, `floorplan`, `pdn`, `global-place`,
`place`, `cts`, `route`, `eco`, `eco2`, `eco3`, `resize`, `skew`, `antenna`, `taper`, `final` and `gds`
(for example `make snp_partition-place`). The partition's third ECO round (`eco3`) is followed
by a useful-skew stage (`skew`: registers a little short of setup, with hold to spare, are
clocked later by a buffer, and every net is routed again), which its final stage reads. The
top's detailed route stops after 20 iterations at most, and its second ECO round is followed
by a setup repair that sizes cells and moves a buffer or register beside the weak gate that drives it from
far away (`resize`), by the antenna stage (`antenna`: at the top it first puts a diode in
front of each memory input, `flow/block_antennas.tcl`) and by the trunk taper stage (`taper`:
single-width pieces of a clock trunk longer than 3 um are widened to the trunk rule), which its
final stage reads. At the top the clock stage keeps other cells out of the rows round its
trunk buffers until the first ECO round.
Each stage saves a database under `build/LEVEL/` and reruns only when the content of its
inputs changes. The top reads the partition's views from its routed database
(`make snp_partition-views`); `VIEW_STAGE=5_cts` lets it start from the clock-tree database.
`make own-checks` runs the project's own scripts on the routed levels and their sign-off runs,
and `make antenna-gds` the GDS antenna check alone on the top's GDS.

The sign-off from a clean checkout is

    make signoff THREADS=7 SIGNOFF_JOBS=2

It builds the partition to GDS with its three ECO rounds and its useful-skew stage, writes its
LEF, its slow, typical and fast Liberty and its registers' clock latency (for the top's clock
balance), builds the top against them to GDS with two ECO rounds and its sizing and antenna
stages, and writes the top's abstract (the hand-off LEF, which the top's sign-off compares with
the committed `views/luxor_snp.lef`). It then runs `signoff run` at both levels (reports in
`build/signoff/`) and the project's own scripts: the scan flush of every chain in both final
netlists, the four-state reset simulation, flat timing, the flat clock report, utilization,
supply EM, the trunk check and the floorplan and scan check on both final databases, and the
GDS antenna check on the top's GDS, with the partitions and memories in it. Up to
`SIGNOFF_JOBS` steps run at a time, each with `THREADS` threads, as soon as the steps whose
files they read are done: the partition's sign-off runs beside the top's build, and the own
scripts beside each other and beside the top's sign-off, which waits for the partition's. Keep
`SIGNOFF_JOBS` times `THREADS` within the machine's cores. Each level's stages run at a fixed
thread count whatever `THREADS` says (`snp_partition_THREADS = 6`, `luxor_snp_THREADS = 8`, the
counts that built the signed-off layouts), since the placer and router repeat a layout only at
the same count; the top's build then runs beside the partition's sign-off on 8 + 7 threads. A failed step stops only the steps
that need its files. The target ends with each step's result (logs in `build/checks/`) and
fails unless every step passed, where a sign-off run counts as passed only with SIGNOFF PASS.

On the project's 15-core machine, a rebuild from an empty build folder took 5 h 35 min (run
85): the partition to its views 2 h 21 min, then the top to its abstract 2 h 12 min with the
partition's sign-off beside it, the top's sign-off 53 min and the last own scripts 9 min. On
the machine of run 86 (15 cores at 2.0 GHz) the partition alone took 4 h 11 min to its views,
with a 4-thread trial and three CI trials beside it for part of the time. There the top took
about 46 min from its floorplan to its route stage and 2 h 50 min from there to its GDS (the two
ECO rounds 50 and 52 min, the sizing stage 27 min, the antenna stage with its diodes and full
reroute 39 min), and
its sign-off 1 h 35 min at 10 threads. The GDS antenna check, which `make signoff` adds beside
the top's sign-off, took 32 min on the top's GDS at 3 threads and 16 min on the partition's
alone.
The target runs outside CI. `make signoff-checks` runs
the own scripts alone on levels and sign-off runs that are already built (`BUILD`, `BLOCKS`,
`SIGNOFF_RUNS`), writing only under `CHECKS`. `SIGNOFF_ARGS=--record` has both sign-off runs
write their figures to `runs/signoff.csv`, which the `record` check of later runs compares
with.

`make handoff BUILD=... BLOCKS=... SIGNOFF_RUNS=...` builds the views for chip integration from
the final databases of both levels and their sign-off runs, without remaking any stage: the
top's GDS (partitions merged in, SRAMs by reference), LEF, timing models and boundary
constraints per mode and corner, both final netlists and the SPEF of each level at each corner,
under `build/handoff/`. It also writes the supply EM, IR drop, insertion-delay and BIST reports
into `runs/` (the BIST report from a gate simulation of both final netlists together, `make
handoff-bist`). `make handoff-view-check` reads the LEF and every timing model back on their
own, times each signal port on the boundary constraints and fails where a model is more than
1 ps optimistic against the full netlist. `make layout-picture` draws the README's picture.
The integration notes in `doc/` describe the hand-off.
