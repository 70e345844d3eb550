# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![The whole block after routing: top run 49 with partition run 43 merged in](runs/luxor_snp_route_run49.png)

**Status: not signed off.** Both levels have a routed database, a GDS and a whole sign-off run
in every mode. The partition (run 43, third ECO round, excerpt in
`runs/signoff_snp_partition_run43.txt`): SIGNOFF FAIL, with setup alone failing (-0.837 ns at
10 endpoints, the CMAC's first stage); all 29 other checks pass. The top (run 49, built by `make`
from b72bf6e with run 43's partitions, excerpt in `runs/signoff_luxor_snp_run49.txt`): SIGNOFF
FAIL, 28 checks passing, among them hold, clocks (port skew and slew), electrical, antenna, rtl,
crossings, LVS, IR, routing, gate simulation with BIST, BIST faults, coverage and mutants;
failing are setup (-0.083 ns at 3 endpoints, from partition 0's `init_busy` into a counter of
the core configuration) and 12 TopMetal1 spacing errors over the working memories; levels is
open on the partition's result. Run 47 (`runs/signoff_luxor_snp_run47.txt`) was the step before.
Every miss is a row of `signoff/pending` with its figure and cause. The tables below still give
run 47's top figures where run 49's differ: setup -0.083 ns (run 49) against -0.485 ns (run 47),
hold met (run 49), flat skew 1.018 ns and insertion delay 3.402 ns (run 49, `make
clock-report`), flat timing setup -1.165 ns (core configuration counter) with hold met at every
corner (run 49), EM TopMetal2 59.0% (run 49).

**RTL freeze:** the RTL is frozen at commit 9cd46bb. From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`.

## Targets and measured results

Figures come from the runs named, on the commit named; `runs/runs.rst` has every run. Timing
figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup -0.837 ns (10 endpoints, TNS -3.03 ns, the CMAC's first stage from a basis read register); hold +0.033 ns at the fast corner, recovery met | open | `signoff run`, run 43 (third ECO round), flow of 1dd0214 |
| Core clock 140 MHz (7.142 ns), partition | WNS -0.52 ns at placement, -0.79 ns after the clock tree, -1.17 ns estimated at global route after its repair, -0.78, -0.85 and -0.74 ns (TNS -2.86 ns) after the three ECO rounds, by the flow's count | open | flow run 43, commits d38d9fe to 1dd0214 |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup -0.485 ns (120 endpoints, TNS -30.5 ns, a carry chain in the inverse square root), hold -0.062 ns at the fast corner (18 inputs of one working memory); was -4.78 and -1.06 ns in run 42. Flow: -0.58 ns after the clock tree, -0.61 ns at global route after repair, -0.48 ns after the ECO round | open | `signoff run`, run 47 (flow of 281da23, ECO round of ed90b2b with run 43's views), partition run 43 |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`, commit 15378ae; unchanged in the sign-off benches of runs 41 and 42 |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic | met at RTL and in gate simulation of the final netlists | bench `+test=mbist`, commit 8c44d9d; sign-off gatesim, runs 41 and 42 |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.3% and 96.4% (run 43); top 97.9% and 95.7% (run 47) | met | `signoff run`, runs 43 and 47 |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20, run 43); top 26 of 30 (control 15 of 20, run 47) | met | `signoff run`, runs 43 and 47 |
| Partition utilization 53% | 49% at placement, 53.5% final (`scripts/utilization.py` passes, 53 +- 3%); spine 44.1% | met | runs 43 and 47 |
| Outline about 3:2 | 3,761.76 x 2,502.36 um, 1.50 (120-row spine), 9.41e6 um2 against the 9.45e6 goal; partition 1.871e6 um2 against 1.88e6 | met | `scripts/utilization.py` and sign-off figures, runs 43 and 47 |
| Channel between partitions at most 40 um | 39.84 um | met | `scripts/utilization.py`, run 47 |
| Pins: input west, output east, ring, TAP and clock south | as specified; the working memory stack clear of the snapshot pins | met | floorplan check on the final databases, runs 43 and 47 |
| Partition cells: sign-off's `cells` setting 38,000, of which its size check allows 1.5 times | 44,468 after synthesis, the planned size (review row C1); 34,576 in the size check's count, buffers and ties aside, against 57,000 | met, the size check passes | sign-off size check, run 41 |
| Top cells: sign-off's `cells` setting 26,000, of which its size check allows 1.5 times | 27,935 after synthesis, the planned size (review row C1); 26,046 in the size check's count, buffers and ties aside, against 39,000 | met, the size check passes | sign-off size check, run 42 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 3.637 ns at most; skew 1.211 ns with the derates and the shared path credited (0.930 ns at one derate), set by the distributor's registers at the spine's west end (3.637 ns late) against partition 2's CMAC (2.364 ns early); was 4.626 and 2.455 ns in runs 41 and 42 | insertion met, skew over | `make clock-report`, runs 43 and 47 |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition 0.147%, top 0.60%, both passing sign-off's ir | met | runs 43 and 47 |
| EM under 70% of the derated DC limit, trunks double width and spacing | both levels pass: top TopMetal2 58.4% of the bound at a VDD band beside a tap (run 42: 211%), TopVia2 36.4%, TopMetal1 47.3%; partition passes; trunk script passes both levels | met | `scripts/em_check.py`, `scripts/trunk_check.tcl`, runs 43 and 47 |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition: setup misses, hold met, DRC and LVS pass (run 43); top: setup and hold miss, LVS passes, DRC fails 12 TopMetal1 spacing errors, no router violation (run 47) | open | partition run 43, top run 47 |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist and of the partition's final netlist | met | `signoff run`, runs 47 and 43 |
| Memory BIST finds faults | stuck-at, transition, coupling and deceptive read destructive faults planted in the basis, correlation and working memory wrappers: each fails the `mbist` run (12 of 12 at the top, 8 of 8 at the partition), and the clean bench passes | met at RTL | sign-off `faults` and `bench`, RTL 9cd46bb (`runs/bist_faults.rst`) |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation (`make scan-flush SCAN_STAGE=final`) passes through the four chains of run 43's
final partition netlist and through all 20 chains of the top's final netlist (run 47, with run
43's partitions). The four-state reset simulation (`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- Partition setup: the CMAC's first stage misses by 0.837 ns at 10 endpoints. Three ECO rounds
  and the clock-leaf balancing took the failing endpoints from 76 to 10, but the path is about
  6.7 ns of gates from the channel's read registers through the operand select and the first
  adder, and the next stage has 0.16 ns to spare. The fix left is an RTL change (a register
  after the operand select, checked against the 272-cycle bound) or holding the first stage in
  the channel; neither was tried.
- Top setup: a carry chain of about 40 NAND stages in the inverse square root (-0.485 ns, 120
  endpoints) needs the parallel-prefix map in synthesis or a register. Top hold: 18 inputs of
  one working memory are 62 ps short at the fast corner after the ECO round's hold repair.
- Clock skew (flat, 1.211 ns against 0.7) and the top's port skew (0.617 ns against 0.5) are set
  by the distributor's and the working memories' registers at the spine's west end, which the
  top's tree reaches through its longest branch from the centre. The trunk needs a branch to
  the west end. The partitions' memories no longer set it (review rows C2 and C3 closed).
- Two failures of top run 47, crossings and rtl, come from its netlist's names: synthesis had
  enumerated registers with the logic cells, so three registers stored inverted lost the names
  that sign-off knows them by. Synthesis now leaves registers out (b72bf6e); no top run with it
  was signed off yet. One antenna net (`scan_en`) remains at the top.
- Flat timing across the hierarchy (runs 43 and 47 joined): setup -1.016 ns (TNS -129.8 ns) in
  func and mbist at the slow corner, hold -0.092 ns at the fast corner in func and shift; shift
  meets setup; no unconstrained endpoint (`make flat-timing`).
- Review rows F9 (96 shared partition nets span the working memory stack and turn round its
  east end) and C8 of `doc/design_review.rst` are open.
- The top was routed with partition run 41's views and taken through its ECO round by script
  with run 43's, whose abstract is the same; `make` would rebuild the top from its floorplan on
  a change of views. The flow's `final.gds` of the top joins same-named cells of the partition
  and the top (177 partition cells differ from the partition's own stream-out); the hand-off GDS
  (`make handoff`) is streamed again without that fault, and neither has been through DRC or LVS
  as a whole, since both decks treat the partitions as black boxes.
- The top's `rtl` check compares 191 of 12,568 points (the Booth multipliers' stages) by 20,000
  random cycles only, not by proof, as the tool notes.
- The top stands close to its mutant bar. One survivor is the order FIFO's pop condition for
  a stage that the report does not name. At stage 12 or above it can never show, and at a
  stage of 4 to 11 only partitions with more than one snapshot buffer reach it. `make
  order-fifo` runs the bench with three buffers a partition, fills the FIFO to its 13 entries
  and catches that mutant at stage 8 in a scratch copy. Sign-off's bench runs the RTL's one
  buffer, where the FIFO fills to 5 (bench record, Order FIFO depth).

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
detailed route stops after 20 iterations at most and its final stage reads its one ECO round.
Each stage saves a database under `build/LEVEL/` and reruns only when the content of its
inputs changes. The top reads the partition's views from its routed database
(`make snp_partition-views`); `VIEW_STAGE=5_cts` lets it start from the clock-tree database.
`make own-checks` runs the project's own scripts on the routed levels and their sign-off runs.

The sign-off from a clean checkout is

    make signoff THREADS=8

It builds the partition to GDS with its three ECO rounds and the top with one, writes its LEF and its slow, typical and
fast Liberty, and builds the top against them to GDS. It then runs `signoff run` at both
levels (reports in `build/signoff/`) and the project's own scripts: the scan flush of every
chain in both final netlists, the four-state reset simulation, flat timing, the flat clock
report, utilization, supply EM, the trunk check and the floorplan and scan check on both final
databases. A failed step stops only the steps that need its files. The target ends with each
step's result (logs in `build/checks/`) and fails unless every step passed, where a sign-off
run counts as passed only with SIGNOFF PASS. At 8 threads the partition takes about 1.5 hours,
the top about 1 hour, the two sign-off runs about 1.5 hours and the own scripts about 20
minutes, so the target runs outside CI. `make signoff-checks` runs the own scripts alone on
levels and sign-off runs that are already built (`BUILD`, `BLOCKS`, `SIGNOFF_RUNS`), writing
only under `CHECKS`.

`make handoff BUILD=... BLOCKS=... SIGNOFF_RUNS=...` builds the views for chip integration from
the final databases of both levels and their sign-off runs, without remaking any stage: the
top's GDS (partitions merged in, SRAMs by reference), LEF, timing models and boundary
constraints per mode and corner, both final netlists and the SPEF of each level at each corner,
under `build/handoff/`. It also writes the supply EM, IR drop and insertion-delay reports into
`runs/`. `make handoff-view-check` reads the LEF and a timing model back on their own.
The integration notes in `doc/` describe the hand-off.
