# Top-level sign-off configuration; the limits come from the specification's locked file
include = "signoff/luxor_snp.limits.toml"
design = "designs/luxor_snp.json"
patience = 4

[files]
synth = "build/luxor_snp/synth.v"
odb = "build/luxor_snp/final.odb"
gds = "build/luxor_snp/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "snp_partition"
lef = "build/snp_partition/snp_partition.lef"
gds = "build/snp_partition/final.gds"
lib = { slow = "build/snp_partition/snp_partition_slow.lib", typical = "build/snp_partition/snp_partition_typ.lib", fast = "build/snp_partition/snp_partition_fast.lib" }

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

[power]
workload = "test=workload"
