# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![The whole block after routing: top run 63 with partition run 62 merged in](runs/luxor_snp_route_run63.png)

**Both levels pass sign-off in one `make signoff`, and the flat clock skew now meets its
bound; two of the project's own scripts still fail.** The latest such run is run 64 (`make
signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean worktree of b767cf2, partition run 62,
top run 63, sign-off runs in `build/signoff64`, own scripts in `build/checks64`, 74.5 minutes
with every level up to date; 17 of 19 steps pass):

- The partition passes sign-off (SIGNOFF PASS, 30 checks): setup +0.226 ns, hold +0.023 ns,
  DRC and LVS clean (`runs/signoff_snp_partition_run64.txt`).
- The top passes sign-off (SIGNOFF PASS, 32 checks): setup +0.019 ns, hold +0.082 ns,
  antenna, DRC, LVS, IR, electrical, clocks, crossings, rtl, gate simulation with BIST,
  faults, coverage, mutants, levels and rebuilt included (`runs/signoff_luxor_snp_run64.txt`).
- Own scripts: the flat clock report passes (skew 0.602 ns against 0.7 ns, insertion delay
  3.066 ns), as do the scan flush through all chains, the four-state reset simulation,
  utilization, supply EM at both levels, the partition's trunk check and the floorplan and
  scan check. Flat timing fails on setup (-0.203 ns at the top's Gram-Schmidt CMAC, which
  the top's sign-off meets by +0.019 ns, and -0.06 ns inside the partitions), and the top's
  trunk check fails on one 3.14 um Metal2 segment of `clk_trunk_west_net` at single width.
  So the block is not signed off at its targets.

`signoff/pending` holds no row on a sign-off check, since both levels pass. The two own
misses stand in it as rows of the project's own (`own:`), with their figures, and under open
items below. Release 1.0 (tag `v1.0`, partition run 53, top run 54, `runs/release_1.0.rst`)
was not signed off either.

**RTL freeze:** the RTL is frozen at commit 9cd46bb. From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`. Three such changes followed:
the core configuration's apply enable takes the distributor's drained state (top run 51's
setup path), the P write-back shift amount of the partition's sequencer is registered in four
copies (partition run 53's setup path), and the inverse square root counts leading zeros by a
tree (the top's worst path from run 53 on); see `runs/clock_and_route.rst`.

## Targets and measured results

Figures come from `make signoff` run 64 (commit b767cf2, partition run 62, top run 63) unless another run is named; `runs/runs.rst` has every run.
Timing figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup +0.226 ns, hold +0.023 ns; run 56 read +0.035 ns and +0.043 ns (run 60), release 1.0 (run 53) missed setup by 0.197 ns | met | `signoff run`, partition run 62 (237258b, flow of 69f5e72), step `snp_partition-signoff` of run 64 (and sign-off run 63) |
| Core clock 140 MHz (7.142 ns), partition | by the flow's count at the sign-off's slow capacitance: WNS -0.13 ns at placement, -0.03 ns after the clock tree, -0.61 ns at global route (sizing only), -0.38, -0.04 and -0.04 ns at the start of the three ECO rounds, -0.06 ns final (TNS -0.09 ns) | met at sign-off; the flow's own count is open by 0.06 ns | flow run 62, 237258b |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup +0.019 ns (`rr_low[19]` of the Gram-Schmidt CMAC), hold +0.082 ns (fast corner), met in every mode and corner. Flow of run 63, at the sign-off's slow capacitance: -0.43 ns at global route after repair, -0.50 ns at the start of the first ECO round, -0.21 and -0.41 ns after the two rounds, -0.19 ns after the sizing stage, -0.20 ns final (TNS -0.32 ns) | met | `signoff run`, top run 63 (f25acce, flow of f401390), step `luxor_snp-signoff` of run 64 |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`; sign-off benches of run 64 |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae; sign-off benches of run 64 |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic | met at RTL and in gate simulation of the final netlists | bench `+test=mbist`; sign-off gatesim, run 64 |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.4% and 96.4%; top 97.9% and 95.7% | met | `signoff run`, run 64 |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20); top 26 of 30 (control 15 of 20) | met | `signoff run`, run 64 |
| Partition utilization 53% | 53.0% final (`scripts/utilization.py` passes, 53 +- 3%); spine 43.8% | met | `scripts/utilization.py`, run 64 |
| Outline about 3:2 | 3,761.76 x 2,502.36 um, 1.50 (120-row spine), 9.41e6 um2 against the 9.45e6 goal; partition 1.871e6 um2 against 1.88e6 | met | `scripts/utilization.py` and sign-off goals, run 64 |
| Channel between partitions at most 40 um | 39.84 um | met | `scripts/utilization.py`, run 47 (the floorplan is unchanged since) |
| Pins: input west, output east, ring, TAP and clock south | as specified; the working memories' channel 90.7 um, their keep-out clear of the snapshot pins; signal wires at or below TopMetal1 | met | floorplan check on the final databases, run 64 |
| Partition cells: sign-off's `cells` setting 38,000, of which its size check allows 1.5 times | 44,477 after synthesis (43,463 in release 1.0; the planned size, review row C1); 34,040 in the size check's count, buffers and ties aside, against 57,000 | met, the size check passes | sign-off size check, run 64 |
| Top cells: sign-off's `cells` setting 26,000, of which its size check allows 1.5 times | 28,081 after synthesis (the planned size, review row C1); 26,208 in the size check's count, buffers and ties aside, against 39,000 | met, the size check passes | sign-off size check, run 64 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 3.066 ns at most; skew 0.602 ns with the derates and the shared path credited (0.334 ns at one derate), between the top's Gram-Schmidt CMAC (`qq_high[19]`, 3.066 ns) and partition 0's basis read register (`sequencer_basis0_data[29]`, 2.408 ns). Run 60 read 1.082 ns; the fixes in between are in `runs/clock_and_route.rst` (gated leaves judged by their registers, trunk buffers at the partition pins, region trees round the working memories and in the basis channel, the top's clock groups balanced in its ECO rounds) | met | `make signoff` step clock-report, run 64 |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition 0.142%, top 0.586%, as sign-off reads them (worst net) | met | sign-off ir, run 64 |
| EM under 70% of the derated DC limit, trunks double width and spacing | partition Metal1 48.1%, top Metal1 53.9% (0.44 um rails), top straps TopMetal2 57.5%, TopMetal1 46.6%; a standard cell's own pin metal is listed, not judged (the top's worst, a 0.26 um spur, 60.8%; why in `runs/clock_and_route.rst`). The partition's trunks pass; at the top one 3.14 um Metal2 segment of `clk_trunk_west_net` is at the default width, where the detailed router reached the output pin of `clk_trunk_west` (the check allows single-width tapers up to 3 um) | EM met, trunk rule open at one segment | `scripts/em_check.py`, `scripts/trunk_check.tcl`, run 64 |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition and top: setup and hold met at sign-off, DRC, LVS and antenna pass. Flat timing across the hierarchy: setup -0.203 ns (func and mbist, slow, TNS -0.676 ns) at the top's `rr_low[19]`, which the top's sign-off meets by +0.019 ns, and -0.06 ns inside each partition (`first_low2[26]`). `sta` and the flow read the sign-off's SPEFs at their stated capacitance unit (1.12 pF at slow); with that unit at 1 pF the top's path reads -0.015 ns, near the sign-off's figure. Hold met (+0.059 ns, fast) | open | run 64 |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist and of the partition's final netlist | met | `signoff run`, run 64 |
| Memory BIST finds faults | stuck-at, transition, coupling and deceptive read destructive faults planted in the basis, correlation and working memory wrappers: each fails the `mbist` run (12 of 12 at the top, 8 of 8 at the partition), and the clean bench passes | met at RTL | sign-off `faults` and `bench`, run 64 (`runs/bist_faults.rst`) |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation passes through the four chains of the final partition netlist and through all 20
chains of the top's final netlist, as steps of run 64 (`build/checks64`). The four-state reset
simulation (`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- Flat timing fails on setup: -0.203 ns at the top's `rr_low[19]` and -0.06 ns inside each
  partition (`first_low2[26]`), paths that each level's sign-off meets (+0.019 ns and, at run
  62's worst path, +0.226 ns). `sta` and the flow read the sign-off's SPEFs at their stated
  capacitance unit and agree with each other; the sign-off's figures lie near a reading at
  nominal capacitance. The flat check is kept as the stricter one. At the top the sizing stage
  could not mend `rr_low[19]`, which needs buffering; a third ECO round, which would buffer,
  stopped with `RSZ-0074` (`runs/clock_and_route.rst`).
- The top's trunk check fails on one 3.14 um Metal2 segment of `clk_trunk_west_net` at the
  default width. The net keeps its double-width rule; the detailed router reached the output
  pin of `clk_trunk_west` through single-width jogs, one of them longer than the 3 um taper
  that the check allows. The buffer has to be placed or turned so that its pin is reached
  within that length before the top is routed again.
- Clock skew is met since run 64 (0.602 ns). Three earlier whole attempts had missed it (runs
  54, 58/60 and 61, best 1.068 ns); the top's clock groups are now balanced as wholes in its
  first two ECO rounds, which cost setup in the second round's routes (the sizing stage takes
  it back).
- OpenROAD crashed or stopped in four places, each worked round and none reduced further: a
  segmentation fault in the global router's net removal from `remove_buffers` (top run 57,
  partition run 62), `GRT-0232` from the router's updates inside the repair at global route at
  the top (run 63), `RSZ-0074` while buffering in a third top ECO round (run 63), and a
  segmentation fault in the router's callback when cells were sized outside its incremental
  window (run 63).
- Review rows F9 (96 shared partition nets span the working memory stack) and C8 of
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
  and catches that mutant at stage 8 in a scratch copy. Sign-off's bench runs the RTL's one
  buffer, where the FIFO fills to 5 (bench record, Order FIFO depth).

## Hand-off views

`make handoff BUILD=... BLOCKS=... SIGNOFF_RUNS=...` builds the views for chip integration from
the final databases and sign-off runs (see Use below), and `doc/integration.rst` tells the
top-level owner how to place, connect and time the block. The top's abstract and its pin table
are committed in `views/` and compared with each new build by the top's sign-off
(`[[rebuilt]]`); the GDS, the timing models and boundary constraints of each mode and corner,
the netlists and the SPEF are built, not committed. The reports that go with them are in
`runs/handoff_*.txt`, from partition run 62, top run 63 and their sign-off runs (`make
handoff` and `make handoff-view-check` on `build/signoff64`).

## What is in the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers (SRAM, clock gate, synchronizers), `partition/`, `top/` |
| `model/` | Python reference model, bit-exact with the RTL, and the vector generator |
| `tests/cases/` | the bench's vectors, generated by `python3 model/make_vectors.py` |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state reset simulation, the order FIFO at its full depth, utilization, flat clock report and timing, supply EM, clock trunks |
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

It runs `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through
global placement with its constraint, macro and supply checks, `signoff run --early` on
both levels, the floorplan and scan check and the four-state reset simulation.

Stages are built with `make LEVEL-STAGE`: `synth`, `floorplan`, `pdn`, `global-place`,
`place`, `cts`, `route`, `eco`, `eco2`, `eco3`, `resize`, `skew`, `antenna`, `final` and `gds`
(for example `make snp_partition-place`). The partition's third ECO round (`eco3`) is followed
by a useful-skew stage (`skew`: registers a little short of setup, with hold to spare, are
clocked later by a buffer, and every net is routed again), which its final stage reads. The
top's detailed route stops after 20 iterations at most, and its second ECO round is followed
by a setup repair that sizes cells and moves a buffer beside the weak gate that drives it from
far away (`resize`), and by the antenna stage (`antenna`), which its final stage reads. At the top the clock stage keeps other cells out of the rows round its
trunk buffers until the first ECO round.
Each stage saves a database under `build/LEVEL/` and reruns only when the content of its
inputs changes. The top reads the partition's views from its routed database
(`make snp_partition-views`); `VIEW_STAGE=5_cts` lets it start from the clock-tree database.
`make own-checks` runs the project's own scripts on the routed levels and their sign-off runs.

The sign-off from a clean checkout is

    make signoff THREADS=8

It builds the partition to GDS with its three ECO rounds and its useful-skew stage, writes its LEF, its slow, typical and
fast Liberty and its registers' clock latency (for the top's clock balance), builds the top against them to GDS with two ECO rounds and its sizing and antenna stages, and writes the top's
abstract (the hand-off LEF, which the top's sign-off compares with the committed
`views/luxor_snp.lef`). It then runs `signoff run` at both
levels (reports in `build/signoff/`) and the project's own scripts: the scan flush of every
chain in both final netlists, the four-state reset simulation, flat timing, the flat clock
report, utilization, supply EM, the trunk check and the floorplan and scan check on both final
databases. A failed step stops only the steps that need its files. The target ends with each
step's result (logs in `build/checks/`) and fails unless every step passed, where a sign-off
run counts as passed only with SIGNOFF PASS. At 8 threads the partition takes about 1.2 hours (release run,
`runs/release_1.0.rst`), the top about 1.2 hours with its two ECO rounds and its sizing and
antenna stages (top run 63), the two sign-off runs 23 and 42 minutes and the own scripts 12
minutes (run 64), so the target runs outside CI. `make signoff-checks` runs the own scripts alone on
levels and sign-off runs that are already built (`BUILD`, `BLOCKS`, `SIGNOFF_RUNS`), writing
only under `CHECKS`. `SIGNOFF_ARGS=--record` has both sign-off runs write their figures to
`runs/signoff.csv`, which the `record` check of later runs compares with.

`make handoff BUILD=... BLOCKS=... SIGNOFF_RUNS=...` builds the views for chip integration from
the final databases of both levels and their sign-off runs, without remaking any stage: the
top's GDS (partitions merged in, SRAMs by reference), LEF, timing models and boundary
constraints per mode and corner, both final netlists and the SPEF of each level at each corner,
under `build/handoff/`. It also writes the supply EM, IR drop and insertion-delay reports into
`runs/`. `make handoff-view-check` reads the LEF and a timing model back on their own.
The integration notes in `doc/` describe the hand-off.
