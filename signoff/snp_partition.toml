# Partition sign-off configuration; the limits come from the specification's locked file
include = "signoff/snp_partition.limits.toml"
design = "designs/snp_partition.json"
patience = 3

# build folder of the flow; -D build=... judges another run
[vars]
build = "build"

[files]
synth = "$build/snp_partition/1_synth.v"
odb = "$build/snp_partition/final.odb"
gds = "$build/snp_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the Gram-Schmidt working memory is not in the partition; the bench's top-level RTL needs its model
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's bench reaches the partition only through the distributor, the merge and the
# Gram-Schmidt unit, which never change the interval inside a snapshot, send a command during
# initialization or repeat one right after a transfer. This bench drives the partition's own
# ports and checks the swap port and the request outputs (Luxor-SNP specification, Partition).
[[extra_bench]]
top = "snp_partition_tb"
files = ["tb/snp_partition_tb.sv"]
plusargs = ["+test=swap_port"]

[[mode]]
name = "func"
sdc = ["constraints/snp_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snp_partition.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/snp_partition.mbist.sdc"]

# scan chains are stitched in the flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# port budgets, derived from the top floorplan in the specification
[[timing.port]]
name = "snap_out_ready"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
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

[power]
workload = "test=workload"
