# Views of the hardened partition for the top: its LEF abstract, or its
# timing model at one corner. Each view is written in a session of its own.
source [file dirname [info script]]/setup.tcl

read_physical
read_db $build/$::env(SOURCE_STAGE).odb
set views $build/views
file mkdir $views

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
    # Without a driver on the clock port, which the view would otherwise
    # count into every arc
    set ::timing_view 1
    if {$::env(SOURCE_STAGE) ne "4_place"} {
        set ::clock_tree_built 1
    }
    read_constraints
    set_layer_parasitics
    if {$::env(SOURCE_STAGE) eq "final"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_$::env(VIEW) $views/$level.$::env(VIEW).lib
}
