# Top-level sign-off configuration; the limits come from the specification's locked file
include = "signoff/luxor_snp.limits.toml"
design = "designs/luxor_snp.json"
patience = 4

# build folders of the flow and of the partition; -D build=... judges another run
[vars]
build = "build"
blocks = "build"

[files]
synth = "$build/luxor_snp/1_synth.v"
odb = "$build/luxor_snp/final.odb"
gds = "$build/luxor_snp/final.gds"

# The top's abstract and pin table, committed as hand-off views, equal the
# ones that make writes from the final database (make handoff-views, step
# luxor_snp-abstract of make signoff). The timing models are built from
# sign-off's own parasitics, after this run, and are not committed.
[[rebuilt]]
committed = "views/luxor_snp.lef"
built = "$build/handoff/luxor_snp.lef"

[[rebuilt]]
committed = "views/luxor_snp.pins.txt"
built = "$build/handoff/luxor_snp.pins.txt"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "snp_partition"
lef = "$blocks/snp_partition/views/snp_partition.lef"
gds = "$blocks/snp_partition/final.gds"
lib = { slow = "$blocks/snp_partition/views/snp_partition.slow.lib", typical = "$blocks/snp_partition/views/snp_partition.typ.lib", fast = "$blocks/snp_partition/views/snp_partition.fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/luxor_snp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luxor_snp.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/luxor_snp.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Clock-domain crossings: clk, ring_clk and tck are asynchronous to each
# other (Luxor-SNP specification, Clocks and crossings)
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
reason = "each domain's asynchronous reset pin, asserted at once and released through the domain's own two-flop reset synchronizer (Luxor-SNP specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["tap_start_acknowledge", "u_core_config.core_configured_reg", "u_core_config.u_config_receiver.acknowledge_reg", "u_core_config.u_status_sender.request_reg", "u_core_config.u_tap_status_sender.request_reg", "u_ring_node.ring_configured_reg", "u_ring_node.u_config_sender.request_reg", "u_ring_node.u_status_receiver.acknowledge_reg", "u_tap.u_start_sender.request_reg", "u_tap.u_status_receiver.acknowledge_reg"]
reason = "request and acknowledge of the four-phase handshakes and the two configured flags, each a level held until the far side answers, into a two-flop synchronizer; the BIST start acknowledge resets high, so synthesis stores it inverted and a single inverter stands between its register and the first stage (Luxor-SNP specification, Clocks and crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.u_tap_status_sender.held_data[*]_reg", "u_core_config.u_status_sender.held_data[*]_reg", "u_ring_node.u_config_sender.held_data[*]_reg"]
reason = "held words: loaded only while request and acknowledge are both low, and captured on the far side when its synchronized request rises (Luxor-SNP specification, Clocks and crossings)"

# TAP and scan budgets from the specification; the stream and ring budgets are locked
[[timing.port]]
name = "tms"
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 40.0]

[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Memory faults for the BIST run, planted in a copy of an SRAM wrapper and so in every
# instance of it; each must make the bench's BIST run report a failure (Luxor-SNP
# specification, Memory BIST)

# basis memories (snp_sram_256x64, u_basis0 and u_basis1)
[[fault]]
name = "basis_stuck_at_0"
patch = "tests/faults/basis_stuck_at_0.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "basis_transition_up"
patch = "tests/faults/basis_transition_up.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "basis_coupling_idempotent"
patch = "tests/faults/basis_coupling_idempotent.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "basis_deceptive_read_destructive"
patch = "tests/faults/basis_deceptive_read_destructive.patch"
fails = "bench:run/test=mbist"

# correlation memories (snp_sram_256x48, u_matrix)
[[fault]]
name = "matrix_stuck_at_1"
patch = "tests/faults/matrix_stuck_at_1.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "matrix_transition_down"
patch = "tests/faults/matrix_transition_down.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "matrix_coupling_inversion"
patch = "tests/faults/matrix_coupling_inversion.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "matrix_deceptive_read_destructive"
patch = "tests/faults/matrix_deceptive_read_destructive.patch"
fails = "bench:run/test=mbist"

# Gram-Schmidt working memories (snp_sram_64x64, u_memory0 and u_memory1)
[[fault]]
name = "working_stuck_at_1"
patch = "tests/faults/working_stuck_at_1.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "working_transition_down"
patch = "tests/faults/working_transition_down.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "working_coupling_idempotent"
patch = "tests/faults/working_coupling_idempotent.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "working_deceptive_read_destructive"
patch = "tests/faults/working_deceptive_read_destructive.patch"
fails = "bench:run/test=mbist"

[power]
workload = "test=workload"
