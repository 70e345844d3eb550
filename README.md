# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![The whole block after routing: top run 51 with partition run 50 merged in](runs/luxor_snp_route_run51.png)

**Status: not signed off.** Both levels have a routed database, a GDS and a whole sign-off run
in every mode, built by `make` from the committed flow. The partition (run 50, flow of 041b673
with the views of ec66ffc, excerpt in `runs/signoff_snp_partition_run50.txt`): SIGNOFF FAIL,
with setup alone failing (-0.274 ns at 12 endpoints, the CMAC's second stage; run 43 was
-0.837 ns at the first stage); all 29 other checks pass, and so do the project's own scripts
on it. The top (run 51, flow of ec66ffc against run 50's views, excerpt in
`runs/signoff_luxor_snp_run51.txt`): SIGNOFF FAIL; failing are setup (-0.316 ns at 5
endpoints, from partition 0's `init_busy` into the core configuration's `applied_count`), hold
(-0.197 ns at the fast corner, 5 inputs of a working memory) and electrical (slew of a working
memory's BIST data pins, 0.73 ns against the pin's 0.595 ns); levels is open on the
partition's result. DRC passes at the top now (run 49 had 12 TopMetal1 spacing errors).

Run 51 is the first top built against partition views that carry their wires: until ec66ffc
the view script left the extracted parasitics out of the view's corner, so every earlier top
was placed, repaired and signed off against partition outputs about 1 ns early. Run 49's
sign-off read 0.083 ns of setup miss where its flat timing read 1.165 ns; run 51's sign-off and
flat timing name the same path (-0.316 ns and -0.567 ns). Every miss is a row of `signoff/pending` with its
figure and cause.

**RTL freeze:** the RTL is frozen at commit 9cd46bb. From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`.

## Targets and measured results

Figures come from the runs named, on the commit named; `runs/runs.rst` has every run. Timing
figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup -0.274 ns (12 endpoints, TNS -1.02 ns, the CMAC's second stage, `a_real1` into `second_high2`); hold +0.018 ns, recovery met; run 43 was -0.837 ns at the first stage | open | `signoff run`, run 50 (flow of 041b673, views of ec66ffc) |
| Core clock 140 MHz (7.142 ns), partition | WNS -0.12 ns at placement, -0.13 ns after the clock tree, -0.57 ns at global route after its repair, -0.33, -0.26 and -0.32 ns at the start of the three ECO rounds, -0.33 ns final, by the flow's count | open | flow run 50, 041b673 |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup -0.316 ns (55 endpoints, TNS -5.12 ns, partition 0's `init_busy` into the core configuration's apply logic), hold -0.197 ns at the fast corner (76 endpoints, working memory 0's address inputs). Flow: -1.41 ns after the clock tree, -0.45 ns at global route after repair, -0.23 ns after the ECO round. The first top timed on partition views with their wires | open | `signoff run`, run 51 (flow of ec66ffc), partition run 50 |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`, commit 15378ae; unchanged in the sign-off benches of runs 50 and 51 |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic | met at RTL and in gate simulation of the final netlists | bench `+test=mbist`, commit 8c44d9d; sign-off gatesim, runs 50 and 51 |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.3% and 96.4% (run 50); top 97.9% and 95.7% (run 51) | met | `signoff run`, runs 50 and 51 |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20, run 50); top 26 of 30 (control 15 of 20, run 51) | met | `signoff run`, runs 50 and 51 |
| Partition utilization 53% | 53.2% final (`scripts/utilization.py` passes, 53 +- 3%); spine 44.0% | met | runs 50 and 51 |
| Outline about 3:2 | 3,761.76 x 2,502.36 um, 1.50 (120-row spine), 9.41e6 um2 against the 9.45e6 goal; partition 1.871e6 um2 against 1.88e6 | met | `scripts/utilization.py` and sign-off goals, runs 50 and 51 |
| Channel between partitions at most 40 um | 39.84 um | met | `scripts/utilization.py`, run 47 |
| Pins: input west, output east, ring, TAP and clock south | as specified; the working memory stack clear of the snapshot pins | met | floorplan check on the final databases, runs 50 and 51 |
| Partition cells: sign-off's `cells` setting 38,000, of which its size check allows 1.5 times | 43,463 after synthesis (44,468 before the MAC's mapping units), the planned size (review row C1); 33,275 in the size check's count, buffers and ties aside, against 57,000 | met, the size check passes | sign-off size check, run 50 |
| Top cells: sign-off's `cells` setting 26,000, of which its size check allows 1.5 times | 27,935 after synthesis, the planned size (review row C1); 26,046 in the size check's count, buffers and ties aside, against 39,000 | met, the size check passes | sign-off size check, run 42 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 3.803 ns at most; skew 1.451 ns with the derates and the shared path credited (1.165 ns at one derate), set by the Gram-Schmidt unit's registers at the spine's west end (3.803 ns late) against partition 2 (2.291 ns early); run 49 had 1.018 ns against views without wires | insertion met, skew over | `make signoff-checks` step clock-report, runs 50 and 51 (`build/own51`) |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition 0.127% (VSS) and 0.085% (VDD); top 0.591% (VSS) and 0.306% (VDD); both pass sign-off's ir | met | runs 50 and 51 |
| EM under 70% of the derated DC limit, trunks double width and spacing | partition passes; top fails on Metal1 at 110.9% (the 0.26 um VDD pin of a memory input buffer placed under a supply via stack at x 580, y 1225 um, 0.121 mA at 1.25 times peak; run 49 passed); TopMetal1 47.7%; trunk script passes both levels | open | `scripts/em_check.py`, `scripts/trunk_check.tcl`, runs 50 and 51 |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition: setup misses by 0.274 ns, hold met, DRC and LVS pass (run 50); top: setup -0.316 ns and hold -0.197 ns, DRC and LVS pass (run 51; the TopMetal1 keep-out cleared run 49's 12 errors). Flat timing across the hierarchy: setup -0.567 ns (func and mbist, slow), hold -0.236 ns (fast) | open | runs 50 and 51, `make signoff-checks` step flat-timing |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist and of the partition's final netlist | met | `signoff run`, runs 51 and 50 |
| Memory BIST finds faults | stuck-at, transition, coupling and deceptive read destructive faults planted in the basis, correlation and working memory wrappers: each fails the `mbist` run (12 of 12 at the top, 8 of 8 at the partition), and the clean bench passes | met at RTL | sign-off `faults` and `bench`, RTL 9cd46bb (`runs/bist_faults.rst`) |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation passes through the four chains of run 50's final partition netlist and through all
20 chains of the top's final netlist (run 51, with run 50's partitions), run by `make
signoff-checks`' steps into `build/own51`. The four-state reset simulation
(`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- Partition setup: the CMAC's second stage misses by 0.274 ns at 12 endpoints (run 50). On the
  worst path the launch register's clock leaf arrives 0.32 ns after the capture's, and five
  single-strength rebuffer cells in a row add 0.57 ns. Removing such chains on the routed
  database stopped in the incremental global route (GRT-0703); the fix left is to remove them
  at the global-route stage, ahead of detailed routing, or to balance the launch leaf.
- Top setup: partition 0's `init_busy` reaches the core configuration's `applied_count` through
  the distributor's `input_quiet` and the apply enable, about 5.1 ns of top logic after the
  partition's 3.3 ns clock-to-output, against the 4.3 ns that the partition's constraints leave
  outside (run 51, -0.316 ns). Registering the partitions' joined `init_busy` at the top, or the
  partition's `init_busy` register at its pin, would take it up; neither was tried.
- Top hold: 5 inputs of working memory 0 miss by 0.197 ns at the fast corner after the ECO
  round; a second ECO round repaired hold in the flow's count but lost 0.33 ns of setup.
- Top electrical: a working memory's BIST data pins see 0.73 ns of slew against their 0.595 ns
  limit, where the flow's estimate stayed under its 0.45 ns repair threshold.
- Clock skew (flat) stays over 0.7 ns: see the table. It is set by the top tree's west end
  (working memories' read registers) against the partitions' CMAC registers.
- Review rows F9 (96 shared partition nets span the working memory stack) and C8 of
  `doc/design_review.rst` are open.
- The flow's `final.gds` of the top joins same-named cells of the partition and the top; the
  hand-off GDS (`make handoff`) is streamed again without that fault, and neither has been
  through DRC or LVS as a whole, since both decks treat the partitions as black boxes.
- The top's `rtl` check compares 192 of 12,568 points (the Booth multipliers' stages) by 20,000
  random cycles only, not by proof, as the tool notes.
- The top stands close to its mutant bar. One survivor is the order FIFO's pop condition for
  a stage that the report does not name. At stage 12 or above it can never show, and at a
  stage of 4 to 11 only partitions with more than one snapshot buffer reach it. `make
  order-fifo` runs the bench with three buffers a partition, fills the FIFO to its 13 entries
  and catches that mutant at stage 8 in a scratch copy. Sign-off's bench runs the RTL's one
  buffer, where the FIFO fills to 5 (bench record, Order FIFO depth).
- `make signoff` has not been run end to end from a clean checkout (about 4 hours); no release
  has been made.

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

It builds the partition to GDS with its three ECO rounds, writes its LEF and its slow, typical and
fast Liberty, builds the top against them to GDS with two ECO rounds and writes the top's
abstract (the hand-off LEF, which the top's sign-off compares with the committed
`views/luxor_snp.lef`). It then runs `signoff run` at both
levels (reports in `build/signoff/`) and the project's own scripts: the scan flush of every
chain in both final netlists, the four-state reset simulation, flat timing, the flat clock
report, utilization, supply EM, the trunk check and the floorplan and scan check on both final
databases. A failed step stops only the steps that need its files. The target ends with each
step's result (logs in `build/checks/`) and fails unless every step passed, where a sign-off
run counts as passed only with SIGNOFF PASS. At 8 threads the partition takes about 1.5 hours,
the top about 1 hour, the two sign-off runs about 1.5 hours and the own scripts about 20
minutes, so the target runs outside CI. `make signoff-checks` runs the own scripts alone on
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
