# Setup repair by cell sizing alone on the last ECO round's extracted
# routes. A third ECO round at the top stopped in its first setup pass
# with RSZ-0074 (top run 63: no complete global route for a net of the
# Gram-Schmidt CMAC, found while buffering it). Sizing builds no buffer
# tree. The repair runs inside the router's incremental window: outside
# it, the router's callback on the first resized cell crashed OpenROAD
# (signal 11 in GlobalRouter::addDirtyNet, top run 63).
source [file dirname [info script]]/setup.tcl

read_physical
set source $::env(RESIZE_SOURCE)
read_db $build/$source.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_1}
extract_all_corners $build/7_resize.before.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set block [ord::get_db_block]
file mkdir $build/reports

remove_fillers
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0.15 -max_passes 10 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

# Only resized cells move in legalization
set locked {}
set resized 0
foreach inst [$block getInsts] {
    lassign [dict get $before_insts [$inst getName]] master status
    if {$master eq [[$inst getMaster] getName]} {
        if {$status ne "FIRM"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    } else {
        incr resized
    }
}
puts "resize: $resized cells resized"
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_resize.congestion.rpt
check_placement -verbose

# Every wire is routed again from the guides, as in an ECO round
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "resize: wires of $destroyed nets removed"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/7_resize.drc.rpt -verbose 1

save_stage 7_resize
extract_all_corners $build/7_resize.spef
report_worst_slack -max
report_worst_slack -min
report_tns
