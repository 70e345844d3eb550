# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![The whole block after routing: top run 54 with partition run 53 merged in](runs/luxor_snp_route_run54.png)

**Release 1.0 (tag `v1.0`) is not signed off.** It was built by one `make signoff THREADS=8`
from a clean checkout of commit ce9c5e4 (partition run 53, top run 54, sign-off runs in
`build/signoff54`, own scripts in `build/checks54`; record in `runs/release_1.0.rst`, which
also says how the partition's steps were taken up to date, and that the checkout started at
a73a001 and moved to ce9c5e4, which changes only `signoff/pending`, before any sign-off step). The tag's commit adds records and
the committed hand-off views to that commit; the flow, RTL and constraints are the same.

- The top meets setup and hold in every mode and corner at sign-off (setup +0.045 ns, hold
  +0.061 ns at the fast corner), and passes DRC, LVS, antenna, IR, clocks, crossings, rtl,
  gate simulation with BIST, faults, coverage and mutants. Its sign-off fails on electrical:
  six BIST data inputs of working memory 0 have 0.627 ns of slew against their 0.595 ns limit.
  Its `levels` check is open on the partition's result.
- The partition's sign-off is open on setup alone: -0.197 ns at 8 endpoints (the sequencer's
  P-matrix write-back word); every other check passes.
- Own scripts: the scan flush through the 4 partition chains and all 20 top chains of the final netlists, the four-state reset simulation, utilization (partitions 53.2%, spine 44.0%), the clock trunks and the floorplan and scan check pass at both levels, and so does the partition's supply EM. The top's supply EM fails on one Metal1 cell pin (100.9% of the bound), the flat clock report on skew (1.118 ns against 0.7 ns) and flat timing on setup (-0.388 ns, inside the partitions on the partition's own miss). `make signoff` ended with 5 of its 19 steps failed, after 2 h 48 min.

Each miss is a row of `signoff/pending` with its figure and cause, and is listed under open
items below. The release bars (`signoff run ... --release`) on the release build fail at both
levels on those items alone: the partition on slack, the top on electrical and levels (the
committed hand-off views pass `rebuilt`); see `runs/release_1.0.rst`.

**RTL freeze:** the RTL is frozen at commit 9cd46bb. From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`. One such change followed:
the core configuration's apply enable takes the distributor's drained state (top run 51's
setup path, `runs/clock_and_route.rst`).

## Targets and measured results

Figures come from the release run unless another run is named; `runs/runs.rst` has every run.
Timing figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup -0.197 ns (8 endpoints, TNS -0.567 ns, the sequencer's P-matrix write-back word `sequencer_matrix_data`); hold +0.015 ns (shift, fast); run 50 was -0.274 ns | open | `signoff run`, partition run 53 (flow of 131d4cf, the same as ce9c5e4's), release run |
| Core clock 140 MHz (7.142 ns), partition | WNS -0.12 ns at placement, -0.13 ns after the clock tree, -0.53 ns at global route after its repair, -0.40, -0.16 and -0.19 ns at the start of the three ECO rounds, -0.16 ns final, by the flow's count | open | flow run 53, 131d4cf |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup +0.045 ns, hold +0.061 ns (fast corner), met in every mode and corner. Flow: 0.00 ns after the clock tree, -0.42 ns at global route after repair, +0.02 ns after each ECO round | met | `signoff run`, top run 54, release run (ce9c5e4) |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`; sign-off benches of the release run |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae; sign-off benches of the release run |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic | met at RTL and in gate simulation of the final netlists | bench `+test=mbist`; sign-off gatesim, release run |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.3% and 96.4%; top 97.9% and 95.7% | met | `signoff run`, release run |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20); top 26 of 30 (control 15 of 20) | met | `signoff run`, release run |
| Partition utilization 53% | 53.2% final (`scripts/utilization.py` passes, 53 +- 3%); spine 44.0% | met | `scripts/utilization.py`, release run |
| Outline about 3:2 | 3,761.76 x 2,502.36 um, 1.50 (120-row spine), 9.41e6 um2 against the 9.45e6 goal; partition 1.871e6 um2 against 1.88e6 | met | `scripts/utilization.py` and sign-off goals, release run |
| Channel between partitions at most 40 um | 39.84 um | met | `scripts/utilization.py`, run 47 (the floorplan is unchanged since) |
| Pins: input west, output east, ring, TAP and clock south | as specified; the working memories' channel 90.7 um, their keep-out clear of the snapshot pins; signal wires at or below TopMetal1 | met | floorplan check on the final databases, release run |
| Partition cells: sign-off's `cells` setting 38,000, of which its size check allows 1.5 times | 43,463 after synthesis, the planned size (review row C1); 33,275 in the size check's count, buffers and ties aside, against 57,000 | met, the size check passes | sign-off size check, release run |
| Top cells: sign-off's `cells` setting 26,000, of which its size check allows 1.5 times | 27,932 after synthesis, the planned size (review row C1); 26,043 in the size check's count, buffers and ties aside, against 39,000 | met, the size check passes | sign-off size check, release run |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 3.474 ns at most; skew 1.118 ns with the derates and the shared path credited (0.849 ns at one derate), set by the Gram-Schmidt unit's registers at the spine's west end (3.474 ns) against partition 2 (2.294 ns); fast corner 1.610 ns and 0.591 ns | insertion met, skew over | `make signoff` step clock-report, release run |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition 0.127% (VSS) and 0.084% (VDD); top 0.589% (VSS) and 0.284% (VDD), as sign-off reads them; summed over both levels at 1.25 times peak 0.894% (VSS) and 0.460% (VDD) against 2% | met | sign-off ir and `scripts/ir_report.py`, release run |
| EM under 70% of the derated DC limit, trunks double width and spacing | partition passes (Metal1 98.2% at a flop's supply pin); top fails on Metal1 at 100.9% (the 0.26 um VDD pin of a tie cell under a supply via stack of working memory 0 at x 577, y 1,225 um, 0.110 mA at 1.25 times peak; run 51 had another cell there at 110.9%); top straps TopMetal2 58.6%, TopMetal1 47.5%; trunk script passes both levels (38.4% at worst) | open | `scripts/em_check.py`, `scripts/trunk_check.tcl`, release run |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition: setup misses by 0.197 ns, hold met, DRC and LVS pass; top: setup and hold met, DRC and LVS pass. Flat timing across the hierarchy: setup -0.388 ns (func and mbist, slow, TNS -25.4 ns) inside the partitions on the same write-back word, which the partition's own sign-off reads at -0.197 ns (the difference was not examined); hold met (+0.024 ns, fast) | open | release run |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist and of the partition's final netlist | met | `signoff run`, release run |
| Memory BIST finds faults | stuck-at, transition, coupling and deceptive read destructive faults planted in the basis, correlation and working memory wrappers: each fails the `mbist` run (12 of 12 at the top, 8 of 8 at the partition), and the clean bench passes | met at RTL | sign-off `faults` and `bench`, release run (`runs/bist_faults.rst`) |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation passes through the four chains of the final partition netlist and through all 20
chains of the top's final netlist, as steps of the release run (`build/checks54`). The
four-state reset simulation (`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- Partition setup: the P-matrix write-back word misses by 0.197 ns at 8 endpoints. An unnamed
  register drives it through four levels of `sg13g2_buf_2` placement buffers (about 1.3 ns);
  setting those to `sg13g2_buf_8` on the routed database gained 0.037 ns only, since their
  load is mostly wire. The fix left is at the register (duplicated per word slice) or a mapping
  unit for the word, followed by a partition and a top rebuild.
- Top electrical: six BIST data inputs of working memory 0 (bits 8 to 13) have 0.627 ns of
  slew against their 0.595 ns limit. They hang on one net driven by a single-strength placement
  buffer; the ECO rounds buffer a memory input only above 0.45 ns in the flow's own extraction,
  which read these pins lower.
- Top supply EM: one Metal1 cell pin under a supply via stack of working memory 0 (x 577,
  y 1,225 um) at 100.9% of the bound; in run 51 another cell at the same place was at 110.9%.
  The cells there take the stack's current into the row rail; a placement keep-out there, or
  a wider rail, is the fix left.
- Clock skew (flat) stays over 0.7 ns: see the table. It is set by the top tree's west end
  (the Gram-Schmidt unit's registers) against the partitions' earliest flops.
- The top's worst setup paths (+0.045 ns) are in the inverse square root, whose leading-sign
  count is mapped as a chain of about 40 NAND stages; mapping it as a unit of its own made it
  worse (top run 55, `runs/clock_and_route.rst`).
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

It builds the partition to GDS with its three ECO rounds, writes its LEF and its slow, typical and
fast Liberty, builds the top against them to GDS with two ECO rounds and writes the top's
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
