# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![Partition after routing, run 35](runs/snp_partition_route_run35.png)

**Status: not signed off.** The partition has a routed database, a GDS and a whole sign-off
run in every mode (run 35 after its first ECO round, `runs/clock_and_route.rst`, excerpt in
`runs/signoff_snp_partition_run35.txt`): SIGNOFF FAIL, 25 checks passing (LVS, DRC, IR,
antenna, routing, power, crossings, equivalence, rtl, gate simulation, bench, coverage and
mutants among them) and slack, clocks and electrical failing. The top now has a routed
database, a GDS with run 35's partition merged in and a whole sign-off run (run 39, excerpt in
`runs/signoff_luxor_snp_run39.txt`): SIGNOFF FAIL, 19 checks passing (gate simulation with BIST
through the TAP, crossings, equivalence and power among them). Its detailed route does not converge: it stops after four iterations with 2,774
violations, 2,350 of them over the two Gram-Schmidt memories in the middle of the spine, and
its antennas are not repaired. Every miss is a row of `signoff/pending`. The RTL is not frozen.

## Targets and measured results

Figures come from the runs named, on the commit named; `runs/runs.rst` has every run. Timing
figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup -1.49 ns (20 endpoints, TNS -8.9 ns, the CMAC's first stage from the basis read registers), hold -0.047 ns at the fast corner (5 endpoints, second basis memory's data inputs), recovery -0.64 ns (reset tree of single-strength buffers) | open | `signoff run`, run 35 (first ECO round), flow of commit a210ee5 |
| Core clock 140 MHz (7.142 ns), partition | WNS -0.29 ns at placement, -0.46 ns after the clock tree, -1.35 ns estimated at global route after its repair, -1.33 ns after the first ECO round by the flow's count | open | flow run 35, commit a210ee5 |
| Core clock 140 MHz (7.142 ns), top | sign-off: setup -0.71 ns (53 endpoints, Gram-Schmidt unit), hold -0.053 ns at the fast corner (2 endpoints); flow: -0.45 ns at placement, -0.11 ns after the clock tree, -0.91 ns estimated at global route; extracted from a route with 2,774 router violations | open | run 39 (flow of 7c3c840 with the four-iteration cap that the Makefile now sets, synthesis of 0fe0cb8), partition run 35 |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`, commit 15378ae |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic (8,553 on 15378ae) | met at RTL (not yet on the final netlist) | bench `+test=mbist`, commit 8c44d9d |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.3% and 96.4% (run 35, de7cd09), top 97.9% and 95.7% (1b50dd7) | met | `signoff run`, partition run 35; top `--only coverage` |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20); top 26 of 30 (control 15 of 20), exactly at the bar | met | `signoff run --only bench,mutants`, commit de7cd09 |
| Partition utilization 53% | 55% at placement, 58% after the clock tree, 59.2% final (`scripts/utilization.py` fails it against 53 +- 3%); spine 45.4% | over | run 35, run 39 |
| Outline about 3:2 | 3,508.32 x 2,407.86 um, 1.46 (117-row spine) | met | `scripts/utilization.py`, run 39 |
| Channel between partitions at most 40 um | 39.84 um | met | floorplan check, runs 9 and 10 |
| Pins: input west, output east, ring, TAP and clock south | as specified | met | floorplan check, run 10 |
| Partition cells (planned 19,000, ceiling 38,000) | 44,269 after synthesis on 3fe9a59 | over the ceiling (review row C1) | run 18 |
| Top cells (planned 13,000, ceiling 26,000) | 28,028 after synthesis (0fe0cb8) | over the ceiling (review row C1) | sign-off size figure, run 39 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | flat, slow corner: insertion delay 3.674 ns at most; skew 1.554 ns with derates (1.292 ns at one derate), the partitions' correlation memories clocked earliest (2.12 ns) and basis registers of a partition latest | insertion met, skew over | `make clock-report`, runs 35 and 39 |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition 0.14% (sign-off ir passes); top not computed, its grid check finds the rails cut off from the straps | partition met; top open | runs 35 and 39 |
| EM under 70% of the derated DC limit, trunks double width and spacing | partition: Metal1 156% at one rail piece beside a buffer pin (434, 537 um), every other layer at most 6.9%; trunk script passes the partition; top not run (no drop analysis) | open | `scripts/em_check.py`, `scripts/trunk_check.tcl` on run 35 |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition: setup, hold and recovery miss, DRC passes, LVS passes (run 35); top: setup and hold miss, LVS fails (14 shorts, 154 wires into the partitions' edge), routing fails (2,774 router violations) | open | partition run 35, top run 39 |
| Memory BIST shown passing on the final netlist | `mbist` through the TAP passes in sign-off's gate simulation of the top's final netlist (partitions from their RTL) and of the partition's final netlist | met on the netlists of runs 39 and 35 (the top's route is not clean) | `signoff run`, runs 39 and 35 |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation (`make scan-flush SCAN_STAGE=final`) passes through the four chains of 1,089 flops
of run 35's final netlist, and through all 20 chains of the top's final netlist (run 39, with
run 35's partitions). The four-state reset simulation
(`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- The top's floorplan must change before its route can converge. Global routing ends with
  5,879 overflows and detailed routing leaves 2,774 violations after four iterations, 2,350 of
  them over the two Gram-Schmidt memories in the middle of the spine, where Metal4 is blocked
  and Metal5 carries the memories' straps (run 39). A 40-row channel between the memories made
  it worse (run 37). The Gram-Schmidt unit's logic spreads above and below both memories, so
  its nets cross them; fewer nets must cross that column, or the memories must leave it. Global
  routing also sends wires through the south partitions' edge, which LVS reports as 154 wires
  touching the partitions' metal.
- The top has had no ECO round, so its antennas (94 nets) and its hold (-0.053 ns) are not
  repaired.
- The partition's basis channel is closed at its west end. Nets between the channel and the
  logic south of the second basis memory, and the buffers that repair puts on them, run round
  the memory (recovery, clock skew, clock slew and load misses of run 35). The CMAC's first
  stage sits 600 um and more from the basis read registers (setup -1.49 ns). Opening the
  channel to the placer moved only the first stage and made the global-route estimate worse
  (run 36).
- Review rows C1, C2, C3 and C8 of `doc/design_review.rst` are open (C5 and C6 fixed, C4 and C7
  answered in the documents).
- The top's supply grid check reports every shape below the TopMetal2 straps cut off, although
  the stacked vias are in the database (run 39); the cause is not found.
- The supply ring is a four-sided ring; the specification asks for one along the north and
  south edges.
- `scripts/check_floorplan.tcl` reads wires through a call that this OpenROAD lacks, so it
  can only run on unrouted databases.
- Flat timing across the hierarchy (runs 35 and 39 joined): setup -1.653 ns (TNS -529.7 ns)
  in func and mbist at the slow corner, -1.086 ns in shift, hold -0.071 ns at the fast corner,
  no unconstrained endpoint. The flat scripts had first stopped on 1,008 drivers without
  parasitics, all of them the tree builder's dummy loads (`clkload*`), which drive no net; they
  are now counted apart, and so are those inverters in the clock-polarity check. The parasitics
  check still fails on a copy of the top's SPEF with one loaded net taken out; the changed
  inverter filter has not yet been seen to fail on a bad input. Utilization: the partition's
  59.2% fails its 53 +- 3% target, the spine's 45.4% passes.
- The top's `rtl` check finds 31 registers of the output merge and of the Gram-Schmidt CMAC
  whose next state differs from the RTL after synthesis (run 39; equivalence passes); not yet
  investigated.
- The top stands exactly at its mutant bar (26 of 30). The order FIFO can hold 13 entries
  where the top's documentation says 12, and no bench run fills it.

## What is in the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers (SRAM, clock gate, synchronizers), `partition/`, `top/` |
| `model/` | Python reference model, bit-exact with the RTL, and the vector generator |
| `tests/cases/` | the bench's vectors, generated by `python3 model/make_vectors.py` |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state reset simulation, utilization, flat clock report and timing, supply EM, clock trunks |
| `designs/`, `signoff/` | sign-off configuration of both levels; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface, design review (reStructuredText) |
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
`place`, `cts`, `route`, `eco`, `final` and `gds` (for example `make snp_partition-place`).
The partition's final stage reads its first ECO round (`eco2` builds a second); the top's
detailed route stops after four iterations and its final stage reads the route.
Each stage saves a database under `build/LEVEL/` and reruns only when the content of its
inputs changes. The top reads the partition's views from its routed database
(`make snp_partition-views`); `VIEW_STAGE=5_cts` lets it start from the clock-tree database.
`make own-checks` runs the project's own scripts on the routed levels and their sign-off runs.
