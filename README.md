# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![Partition after routing, run 41](runs/snp_partition_route_run41.png)

**Status: not signed off.** Both levels have a routed database, a GDS and a whole sign-off run
in every mode. The partition (run 41, second ECO round, excerpt in
`runs/signoff_snp_partition_run41.txt`): SIGNOFF FAIL, 25 checks passing, among them LVS, DRC,
IR, antenna, routing, rtl, equivalence, crossings, gate simulation, bench, coverage, mutants
and power, with setup (-0.579 ns), one memory input's slew and one clock pin's slew failing.
The top (run 42 with run 41's partitions, excerpt in `runs/signoff_luxor_snp_run42.txt`):
SIGNOFF FAIL, with slack, clocks and electrical failing, and antenna and levels (the
partition's own result) open. Every other check passes, among them routing (no router
violation), DRC, LVS, grid, IR, rtl, gate simulation with BIST through the TAP, crossings,
equivalence, coverage, mutants and power. The top has had no ECO round. Every miss is a row of
`signoff/pending`.

**RTL freeze:** the RTL is frozen at commit 9cd46bb. From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`.

## Targets and measured results

Figures come from the runs named, on the commit named; `runs/runs.rst` has every run. Timing
figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup -0.579 ns (76 endpoints, TNS -13.9 ns, the CMAC's first stage from the basis read registers); hold and recovery met | open | `signoff run`, run 41 (second ECO round of run 40), flow of d4c5ae5 |
| Core clock 140 MHz (7.142 ns), partition | WNS -0.11 ns at placement, -0.46 ns after the clock tree, -0.83 ns estimated at global route after its repair, -0.50 ns after the first ECO round, -0.49 ns (hold +0.03 ns) after the second, by the flow's count | open | flow runs 40 and 41, commits 68de8dd and d4c5ae5 |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup -4.78 ns (114 endpoints, Gram-Schmidt CMAC), hold -1.06 ns at the slow corner and -0.84 ns at the fast (scan paths inside the CMAC), removal -0.050 ns; flow: -0.11 ns after the clock tree, -3.61 ns estimated at global route after its repair, -4.16 ns on the routed database; no ECO round | open | run 42 (RTL 9cd46bb, flow of a119ad2), partition run 41 |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`, commit 15378ae; unchanged in the sign-off benches of runs 41 and 42 |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic | met at RTL and in gate simulation of the final netlists | bench `+test=mbist`, commit 8c44d9d; sign-off gatesim, runs 41 and 42 |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.3% and 96.4% (run 41); top 97.9% and 95.7% (run 42) | met | `signoff run`, runs 41 and 42 |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20, run 41); top 26 of 30 (control 15 of 20, run 42) | met | `signoff run`, runs 41 and 42 |
| Partition utilization 53% | 49% at placement, 53.1% final (`scripts/utilization.py` passes, 53 +- 3%); spine 43.0% | met | runs 41 and 42 |
| Outline about 3:2 | 3,761.76 x 2,502.36 um, 1.50 (120-row spine) | met | `scripts/utilization.py`, run 42 |
| Channel between partitions at most 40 um | 39.84 um | met | `scripts/utilization.py`, run 42 |
| Pins: input west, output east, ring, TAP and clock south | as specified | met | floorplan check on the final databases, runs 41 and 42 |
| Partition cells: sign-off's `cells` setting 38,000, of which its size check allows 1.5 times | 44,468 after synthesis, the planned size (review row C1); 34,576 in the size check's count, buffers and ties aside, against 57,000 | met, the size check passes | sign-off size check, run 41 |
| Top cells: sign-off's `cells` setting 26,000, of which its size check allows 1.5 times | 27,935 after synthesis, the planned size (review row C1); 26,046 in the size check's count, buffers and ties aside, against 39,000 | met, the size check passes | sign-off size check, run 42 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 4.626 ns at most; skew 2.455 ns with the derates and the shared path credited (2.142 ns at one derate), set by a Gram-Schmidt CMAC register (4.626 ns late) against partition 1's correlation memory (2.114 ns early), which share the tree only down to `clk_trunk_spine` | insertion met, skew over | `make clock-report`, runs 41 and 42 |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition 0.12% (VSS), top 0.62% (VSS) and 0.55% (VDD), both passing sign-off's ir | met | runs 41 and 42 |
| EM under 70% of the derated DC limit, trunks double width and spacing | partition passes (Metal1 49.3% at worst), top fails: TopMetal2 211% at the south tap at x 3,401.76 um and TopMetal1 122% at a ring via landing at the north edge; trunk script passes the partition, and the top | partition met; top open | `scripts/em_check.py`, `scripts/trunk_check.tcl`, runs 41 and 42 |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition: setup misses, hold met, DRC and LVS pass (run 41); top: setup and hold miss, LVS passes, DRC passes, no router violation (run 42) | open | partition run 41, top run 42 |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist (partitions from their RTL) and of the partition's final netlist | met | `signoff run`, runs 42 and 41 |
| Memory BIST finds faults | stuck-at, transition, coupling and deceptive read destructive faults planted in the basis, correlation and working memory wrappers: each fails the `mbist` run (12 of 12 at the top, 8 of 8 at the partition), and the clean bench passes | met at RTL | sign-off `faults` and `bench`, RTL 9cd46bb (`runs/bist_faults.rst`) |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation (`make scan-flush SCAN_STAGE=final`) passes through the four chains of run 41's
final partition netlist and through all 20 chains of the top's final netlist (run 42, with run
41's partitions). The four-state reset simulation (`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- Top timing. The Gram-Schmidt unit's CMAC is spread over the spine on both sides of the
  working memories, so its nets run round them (up to 0.52 pF, 2.75 ns through one
  single-strength gate), and its clock leaves do too, which gives the hold misses on its scan
  paths. The top has had no ECO round, so its hold, slew, load and antennas (97 nets) are not
  repaired. The CMAC should be kept on one side of the memories (a region or a placement
  blockage) and the top given its ECO round. The top's hold repair at global route did not
  finish its first iteration in 30 minutes, and its antenna repair there ran 15 minutes past
  its first 88 diodes; both are left to the ECO round.
- Top supply EM: run 42's taps (6 um strap ends) and the partition straps under them carried up
  to twice their bound. The taps, ring and strap ends are now sized from the tap current, and
  `make grid-estimate` on run 42's database puts every shape at 56% of the bound at most; a top
  run routed with this grid has not been signed off yet.
- Partition: the CMAC's first stage still misses setup by 0.58 ns (wire from the basis read
  registers in the channel), one basis memory input is 60 ps over its slew limit, and one clock
  pin in the channel has 168 ps of slew at the typical corner.
- Review rows C2, C3 and C8 of `doc/design_review.rst` are open (C1 closed by correcting the
  planned size, C5 and C6 fixed, C4 and C7 answered in the documents).
- Flat timing across the hierarchy (runs 41 and 42 joined): setup -4.926 ns (TNS -306.9 ns)
  in func and mbist at the slow corner, hold -1.106 ns at the slow corner and -0.863 ns at the
  fast in every mode, shift meets setup, no unconstrained endpoint (`make flat-timing`).
- The top's `rtl` check still compares 191 of 12,568 points (the Booth multipliers' stages) by
  20,000 random cycles only, not by proof, as the tool notes.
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
