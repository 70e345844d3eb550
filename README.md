# Luxor-SNP

Luxor-SNP is the interference nulling processor of a station beamformer ASIC. It removes
radio interference from the 64 frequency channels of a 16-element station: for every
channel it tracks a rank-4 interference subspace with the PAST recursion and sends each
snapshot on with that subspace projected out. It is hardened in IHP SG13G2 for a 140 MHz
core clock as four copies of one partition (`snp_partition`) plus shared top logic
(`luxor_snp`), with 14 SRAMs.

![Partition after placement, run 19](runs/snp_partition_place.png)

**Status: not signed off.** The partition has been routed, taken through the ECO stage and
streamed out, and has had its first whole sign-off run (run 24, `runs/clock_and_route.rst`,
excerpt in `runs/signoff_snp_partition_run24.txt`): SIGNOFF FAIL with LVS, IR, power,
crossings, equivalence and gate simulation passing, and setup (-1.55 ns), routing and DRC
(minimum-area markers from router patches lost before saving, since fixed in the flow but not
rerun), antennas, electrical, clock port skew and one RTL-match item failing; every miss is a
row of `signoff/pending`. The top has been placed and taken to global routing (runs 26 and 27)
but has no routed database, GDS or sign-off run yet. The RTL is not frozen.

## Targets and measured results

Figures come from the runs named, on the commit named; `runs/runs.rst` has every run. Timing
figures are at the slow corner with 5% OCV and 0.21 ns setup uncertainty.

| Target (specification) | Measured | Status | Run and commit |
|---|---|---|---|
| Core clock 140 MHz (7.142 ns), partition, signed-off timing | setup -1.55 ns, hold -0.033 ns, recovery -0.35 ns after routing | open | `signoff run`, run 24, commit 6427bdb |
| Core clock 140 MHz (7.142 ns), partition | WNS -0.23 ns, TNS -5.6 ns at placement; -0.51 ns after the clock tree on the previous RTL (run 18) | within the placement target of -0.36 ns; not routed | flow run 19, commit 15378ae |
| Core clock 140 MHz (7.142 ns), top | WNS -0.27 ns, TNS -1.4 ns at placement; -0.73 ns after the clock tree on the previous RTL (run 20) | within the placement target; not routed | flow run 22, commit 15378ae (partition views of run 19) |
| Sustained rate, at most 71.7 cycles a snapshot | 63.46 cycles (`FIGURE snapshot_interval_cycles`) | met at RTL | bench `+test=workload`, commit 15378ae |
| One channel snapshot in at most 272 cycles | assertion holds in every run; 268 at most in the partition check | met at RTL | bench, commit 15378ae |
| Memory BIST of 14 macros under 20,000 cycles | 6,908 cycles, through the TAP during traffic (8,553 on 15378ae) | met at RTL (not yet on the final netlist) | bench `+test=mbist`, commit 8c44d9d |
| Suppression after a quiet period (review case) | 33.9 dB against at least 20 dB | met at RTL | bench `+test=quiet_strong`, commit 15378ae |
| Coverage, 90% of lines and branches | partition 98.1% and 95.8%, top 97.7% and 95.4% | met | `signoff run --only coverage`, commit 15378ae |
| Mutants, 85% (control 70%) | partition 28 of 30 (control 15 of 20), top 24 of 30 (control 15 of 20) | partition met, top open | `signoff run --only mutants`, commit 1e7dcf6 |
| Partition utilization 53% | 54% at placement, 57% after the clock tree (run 18) | over after the tree | flow runs 18 and 19 |
| Outline about 3:2 | 3,508.32 x 2,294.46 um, 1.53 | met | floorplan scripts |
| Channel between partitions at most 40 um | 39.84 um | met | floorplan check, runs 9 and 10 |
| Pins: input west, output east, ring, TAP and clock south | as specified | met | floorplan check, run 10 |
| Partition cells (planned 19,000, ceiling 38,000) | 44,269 after synthesis on 3fe9a59 | over the ceiling (review row C1) | run 18 |
| Top cells (planned 13,000, ceiling 26,000) | 27,772 after synthesis | over the ceiling (review row C1) | run 17 |
| Insertion delay at most 5.1 ns, skew at most 0.7 ns | tree built at both levels; partition main-tree mean 1.80 ns (run 18); not yet measured flat | open | |
| Static IR drop 1.1% top, 0.5% partition at 1.25 times peak | partition: sign-off ir check passes (run 24); top not run | partition within the sign-off limit; top open | run 24 |
| EM under 70% of the derated DC limit, trunks double width and spacing | scripts written, not run on a routed level | open | |
| Setup and hold at slow and fast corners after routing, DRC, LVS | partition: setup and hold miss, DRC fails on minimum area, LVS passes; top not run | open | partition run 24, commit 6427bdb |
| Memory BIST shown passing on the final netlist | not run | open | |

Scan: four chains per partition and four at the top, stitched by location; the flush
simulation through the chains of the final netlists is not in yet. The four-state reset
simulation (`scripts/xcheck.sh`) passes on the RTL.

Other open items:

- Review rows C1 to C8 of `doc/design_review.rst` (the review of the changes made after the
  first review) are all open: cell ceilings, the early memory clock against the skew limit,
  long back-pressure with one snapshot buffer, unbounded BIST entry when a neighbour stops,
  intervals below 16 still writable, the Gram-Schmidt cycle derivation, and the suppression
  cost of the second lowering.
- Global routing of both levels ended in congestion rounds (runs 18, 20 and 21). The
  unbuffered scan enable is fixed at placement (run 19), and with the basis channel widened
  to 180 um the partition routes globally without overflow and in detail with no router
  violation (run 23, 7 antenna nets left for the ECO stage), but its placement and tree
  timing came out 0.4 to 0.55 ns worse on the MAC stages. Slack after extraction, the ECO,
  the GDS and the whole sign-off run of the partition are the next steps. The top has not been routed
  since, and its router dropped the trunk rule on one trunk net to relieve congestion.
- The top's supply grid check reports every shape below TopVia2 unconnected, although the via
  arrays are in the database; the cause is not found.
- The supply ring is a four-sided ring; the specification asks for one along the north and
  south edges.
- `scripts/check_floorplan.tcl` reads wires through a call that this OpenROAD lacks, so it
  can only run on unrouted databases.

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
