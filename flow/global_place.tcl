# Timing-driven global placement and scan stitching
source [file dirname [info script]]/setup.tcl

read_physical
read_db $build/3_pdn.odb
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

source [file dirname [info script]]/read_registers.tcl
set read_registers [place_read_registers]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Placement regions serve global placement only: clock and repair buffers
# join no group, and legalization would push them out of a region
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
release_read_registers $read_registers

source [file dirname [info script]]/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_1_global_place
