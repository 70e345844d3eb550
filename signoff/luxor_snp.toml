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

[power]
workload = "test=workload"
