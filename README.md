# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![The whole block after routing: top run 59 with partition run 56 merged in](runs/luxor_snp_route_run59.png)

**Both levels pass sign-off in one `make signoff`; two of the project's own scripts fail.**
The latest such run is run 60 (`make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean
worktree of 7ea7106, partition run 56, top run 59, sign-off runs in `build/signoff60`, own
scripts in `build/checks60`, 76.5 minutes with every level up to date; 17 of 19 steps pass):

- The partition passes sign-off (SIGNOFF PASS, 30 checks): setup +0.035 ns, hold +0.043 ns,
  DRC and LVS clean (`runs/signoff_snp_partition_run60.txt`).
- The top passes sign-off (SIGNOFF PASS, 32 checks): setup +0.162 ns, hold +0.040 ns,
  antenna, DRC, LVS, IR, electrical, clocks, crossings, rtl, gate simulation with BIST,
  faults, coverage, mutants, levels and rebuilt included (`runs/signoff_luxor_snp_run60.txt`).
- Own scripts: the scan flush through all chains, the four-state reset simulation,
  utilization, supply EM and trunks at both levels, and the floorplan and scan check pass.
  The flat clock report fails on skew (1.082 ns against 0.7 ns) and flat timing on setup
  (-0.116 ns inside the partitions on the CMAC's first stage, which the partition's own
  sign-off meets by +0.035 ns). So the block is not signed off at its targets.

After run 60 the clock trees and the flow's extraction were reworked (commits 2818fe3 to
69f5e72, `runs/clock_and_route.rst`): partition run 60 (sign-off run 61: SIGNOFF PASS, setup
+0.062 ns, hold +0.010 ns) and top run 61 on its views (built to its second ECO round). With
stand-in sign-off files for run 61's top, the flat skew still reads 1.081 ns: the trunk's and
the working memories' causes are gone, but the top's registers sit about 0.2 ns ahead of the
partitions' and the partition's basis channel is late. Partition run 62 (basis channel region
tree, slow and fast extraction at the sign-off's capacitance) takes 0.3 ns off the
partitions' late end (0.779 ns with run 61's top, stand-in files); the committed flow (head
of this branch) has not yet been through `make signoff`.

`signoff/pending` is empty: both levels pass sign-off. The own scripts' misses are listed
under open items below. Release 1.0 (tag `v1.0`, partition run 53, top run 54, `runs/release_1.0.rst`)
was not signed off either.

**RTL freeze:** the RTL is frozen at commit 9cd46bb. From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`. Three such changes followed:
the core configuration's apply enable takes the distributor's drained state (top run 51's
setup path), the P write-back shift amount of the partition's sequencer is registered in four
copies (partition run 53's setup path), and the inverse square root counts leading zeros by a
tree (the top's worst path from run 53 on); see `runs/clock_and_route.rst`.

## Targets and measured results

Figures come from `make signoff` run 60 (commit 7ea7106, partition run 56, top run 59) unless another run is named; `runs/runs.rst` has every run.
Timing figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup +0.035 ns, hold +0.043 ns (shift, fast); release 1.0 (run 53) missed setup by 0.197 ns | met | `signoff run`, partition run 56 (237258b), step `snp_partition-signoff` of run 60 (and of run 58); partition run 60 on the later flow: +0.062 ns and +0.010 ns (sign-off run 61) |
| Core clock 140 MHz (7.142 ns), partition | WNS -0.13 ns at placement, -0.03 ns after the clock tree, -0.36 ns at global route after its repair, +0.09, +0.05 and +0.16 ns at the start of the three ECO rounds, +0.06 ns final, by the flow's count | met | flow run 56, 237258b |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup +0.162 ns, hold +0.040 ns (fast corner), met in every mode and corner (top run 59, the antenna stage on run 58, whose own sign-off read +0.152 ns and +0.071 ns). Flow of run 58: -0.22 ns after the clock tree, -0.20 ns at global route after repair, +0.20 and +0.21 ns after the two ECO rounds | met | `signoff run`, top run 59 (f25acce, antenna stage of 994263b), step `luxor_snp-signoff` of run 60 |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`; sign-off benches of run 60 |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae; sign-off benches of run 60 |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic | met at RTL and in gate simulation of the final netlists | bench `+test=mbist`; sign-off gatesim, run 60 |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.4% and 96.4%; top 97.9% and 95.7% | met | `signoff run`, run 60 |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20); top 26 of 30 (control 15 of 20) | met | `signoff run`, run 60 |
| Partition utilization 53% | 53.0% final (`scripts/utilization.py` passes, 53 +- 3%); spine 43.4% | met | `scripts/utilization.py`, run 60 |
| Outline about 3:2 | 3,761.76 x 2,502.36 um, 1.50 (120-row spine), 9.41e6 um2 against the 9.45e6 goal; partition 1.871e6 um2 against 1.88e6 | met | `scripts/utilization.py` and sign-off goals, run 60 |
| Channel between partitions at most 40 um | 39.84 um | met | `scripts/utilization.py`, run 47 (the floorplan is unchanged since) |
| Pins: input west, output east, ring, TAP and clock south | as specified; the working memories' channel 90.7 um, their keep-out clear of the snapshot pins; signal wires at or below TopMetal1 | met | floorplan check on the final databases, run 60 |
| Partition cells: sign-off's `cells` setting 38,000, of which its size check allows 1.5 times | 44,477 after synthesis (43,463 in release 1.0; the planned size, review row C1); 34,040 in the size check's count, buffers and ties aside, against 57,000 | met, the size check passes | sign-off size check, run 60 |
| Top cells: sign-off's `cells` setting 26,000, of which its size check allows 1.5 times | 28,081 after synthesis (the planned size, review row C1); 26,208 in the size check's count, buffers and ties aside, against 39,000 | met, the size check passes | sign-off size check, run 60 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 3.451 ns at most; skew 1.082 ns with the derates and the shared path credited (0.809 ns at one derate), set by working memory 1's read registers (3.451 ns) against partition 3 (2.311 ns). Causes found on run 60: the partition's gated registers 0.3 ns late, `u_partition0`'s pin 0.2 ns late, the top's tree routed round the working memories. Top run 61 on partition run 60 (stand-in files, second ECO round): 1.081 ns, set by the partition's basis channel (late) against the top as a whole 0.2 ns early; with partition run 62 (basis channel region tree, first ECO round) in place of run 60: 0.779 ns (0.536 ns at one derate), now set by the top's own spread (`runs/clock_and_route.rst`) | insertion met, skew over | `make signoff` step clock-report, run 60; runs 61 and 62 by hand |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition 0.140%, top 0.591%, as sign-off reads them (worst net) | met | sign-off ir, run 60 |
| EM under 70% of the derated DC limit, trunks double width and spacing | partition Metal1 57.0%, top Metal1 62.9% (0.44 um rails), top straps TopMetal2 58.8%, TopMetal1 47.7%; a standard cell's own pin metal is listed, not judged (the top's worst, a 0.26 um spur, 90.4%; why in `runs/clock_and_route.rst`); trunk script passes both levels | met | `scripts/em_check.py`, `scripts/trunk_check.tcl`, run 60 |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition and top: setup and hold met, DRC, LVS and antenna pass. Flat timing across the hierarchy: setup -0.116 ns (func and mbist, slow, TNS -1.52 ns) inside all four partitions on the CMAC's first stage (`sum_b1[15]`), which the partition's own sign-off meets (+0.035 ns); `sta` on the sign-off's own slow SPEF reads that path -0.116 ns too, so the difference lies in how the sign-off times its extraction, not in the flat joining. The flow read its slow corner at nominal capacitance, 0.3 ns better than that SPEF, and since 75c8e9b reads it at the sign-off's; hold met (+0.020 ns, fast) | open | run 60 |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist and of the partition's final netlist | met | `signoff run`, run 60 |
| Memory BIST finds faults | stuck-at, transition, coupling and deceptive read destructive faults planted in the basis, correlation and working memory wrappers: each fails the `mbist` run (12 of 12 at the top, 8 of 8 at the partition), and the clean bench passes | met at RTL | sign-off `faults` and `bench`, run 60 (`runs/bist_faults.rst`) |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation passes through the four chains of the final partition netlist and through all 20
chains of the top's final netlist, as steps of run 60 (`build/checks60`). The four-state reset
simulation (`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- Clock skew (flat) stays over 0.7 ns: see the table. The causes found on run 60 are fixed
  in the flow (gated-branch leaves, `u_partition0`'s pin, the top's tree round the working
  memories). Still open, from top run 61 on partition run 60: the top as a whole about 0.2 ns
  ahead of the partitions (since c546096 balanced on the partitions' measured register latency
  instead of their view's clock tree paths), the top's region trees early within the top after
  the first ECO round's leaf balance, and the partition's basis channel late (partition run 62
  gives it a region tree). Three whole attempts have now missed the bound (runs 54, 58/60 and
  61; best 1.068 ns, run 58, as a whole signed-off pair); partition run 62's first ECO round in
  top run 61 reads 0.779 ns. The figures and what limits them are in
  `runs/clock_and_route.rst`.
- Flat timing: `sta` reads the sign-off's own SPEF of the partition 0.15 ns worse than the
  sign-off's figure for the same path (`sum_b1[15]`: -0.116 ns against +0.035 ns); the cause
  was not found, so the flat check is the stricter one. Since 75c8e9b the flow repairs against
  the sign-off's slow capacitance, which it read 0.3 ns better before; partition run 62 is the
  first run with it.
- OpenROAD crashed (segmentation fault in the global router's net removal, from
  `remove_buffers`) in the global-route stage of top run 57 and three times in partition run
  62, where the rebuffer chains were taken out; since 69f5e72 the repair at that stage adds and
  removes no buffers. The crash itself is the tool's and was not reduced further.
- Review rows F9 (96 shared partition nets span the working memory stack) and C8 of
  `doc/design_review.rst` are open.
- The flow's `final.gds` of the top joins same-named cells of the partition and the top; the
  hand-off GDS (`make handoff`) is streamed again without that fault, and neither has been
  through DRC or LVS as a whole, since both decks treat the partitions as black boxes.
- The hand-off reports under `runs/handoff_*.txt` and the figures of `doc/integration.rst`
  are still those of release 1.0 (runs 53 and 54); `make handoff` has not been run on runs
  56 and 59.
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
`runs/handoff_*.txt`, from the release run.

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
`place`, `cts`, `route`, `eco`, `eco2`, `eco3`, `final` and `gds` (for example `make
snp_partition-place`). The partition's final stage reads its third ECO round (`eco3`); the top's
detailed route stops after 20 iterations at most and its final stage reads its second ECO round
(`eco2`).
Each stage saves a database under `build/LEVEL/` and reruns only when the content of its
inputs changes. The top reads the partition's views from its routed database
(`make snp_partition-views`); `VIEW_STAGE=5_cts` lets it start from the clock-tree database.
`make own-checks` runs the project's own scripts on the routed levels and their sign-off runs.

The sign-off from a clean checkout is

    make signoff THREADS=8

It builds the partition to GDS with its three ECO rounds, writes its LEF, its slow, typical and
fast Liberty and its registers' clock latency (for the top's clock balance), builds the top against them to GDS with two ECO rounds and writes the top's
abstract (the hand-off LEF, which the top's sign-off compares with the committed
`views/luxor_snp.lef`). It then runs `signoff run` at both
levels (reports in `build/signoff/`) and the project's own scripts: the scan flush of every
chain in both final netlists, the four-state reset simulation, flat timing, the flat clock
report, utilization, supply EM, the trunk check and the floorplan and scan check on both final
databases. A failed step stops only the steps that need its files. The target ends with each
step's result (logs in `build/checks/`) and fails unless every step passed, where a sign-off
run counts as passed only with SIGNOFF PASS. At 8 threads the partition takes about 1.2 hours, the top
about 1.4 hours with its two ECO rounds, the two sign-off runs 25 and 46 minutes and the own
scripts 14 minutes (release run, `runs/release_1.0.rst`), so the target runs outside CI. `make signoff-checks` runs the own scripts alone on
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
