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
database, a GDS with run 35's partition merged in and a whole sign-off run (run 39, figures
below), but its detailed route does not converge: it stops after four iterations with 2,774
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
| Top cells (planned 13,000, ceiling 26,000) | 27,772 after synthesis | over the ceiling (review row C1) | run 17 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | tree built at both levels; partition main-tree mean 1.80 ns (run 18); not yet measured flat | open | |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition: sign-off ir check passes; top not run | partition within the sign-off limit; top open | run 30 |
| EM under 70% of the derated DC limit, trunks double width and spacing | scripts written, not run on a routed level | open | |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition: setup, hold and recovery miss, DRC passes, LVS passes (run 35); top: setup and hold miss, LVS fails (14 shorts, 154 wires into the partitions' edge), routing fails (2,774 router violations) | open | partition run 35, top run 39 |
| Memory BIST shown passing on the final netlist | not run | open | |

Scan: four chains per partition and four at the top, stitched by location. The flush
simulation (`make snp_partition-scan-flush SCAN_STAGE=final`) passes through the four chains of
1,089 flops of run 30's final netlist; the top's final netlist does not exist yet. The four-state reset
simulation (`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- The partition's setup miss is now in the second basis memory's inputs: mirrored so that its
  pins face the channel, it is fed from logic south of it, and the nets from there to the
  gates at its inputs run round it (address slew up to 1.34 ns at the typical corner, setup -1.41 ns,
  hold -0.093 ns at the fast corner, run 30). The memory should face the logic that drives it,
  or its input registers should sit in the channel as its read registers now do. Behind that
  the flow's own count shows a ripple of about 40 two-input gates from `real_partial` into the
  normalizer (-0.67 ns at placement): the mapping, not the wires.
- Top detailed routing stops at pin access (DRT-0073) on `scan_out[0]` of the two west
  partitions (run 31). The cause is not found; one candidate is the partition's abstract, whose
  obstruction covers every layer up to TopMetal1 and reaches 0.63 um past its edge, over the
  pins. Its global route ends
  with 6,185 overflows, 5,020 of them in cells of 0 to 2 tracks over the stacked memories and
  just inside the partitions' edges, and the router drops the trunk rule on `clk` and
  `clk_trunk_spine_net` there.
- Review rows C1, C2, C3 and C8 of `doc/design_review.rst` are open (C5 and C6 fixed, C4 and C7
  answered in the documents).
- The top's supply grid check reports every shape below TopVia2 unconnected, although the via
  arrays are in the database; the cause is not found (no top sign-off run since).
- The supply ring is a four-sided ring; the specification asks for one along the north and
  south edges.
- `scripts/check_floorplan.tcl` reads wires through a call that this OpenROAD lacks, so it
  can only run on unrouted databases.
- Own checks (utilization, flat insertion delay and skew, flat timing, supply EM, clock
  trunks) need both levels' sign-off folders and have not run on routed levels.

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
Each stage saves a database under `build/LEVEL/` and reruns only when the content of its
inputs changes. The top reads the partition's views from its routed database
(`make snp_partition-views`); `VIEW_STAGE=5_cts` lets it start from the clock-tree database.
`make own-checks` runs the project's own scripts on the routed levels and their sign-off runs.
