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
    read_constraints
    set_layer_parasitics
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$::env(VIEW) $views/$level.$::env(VIEW).lib
}
