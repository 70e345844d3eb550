# Placement repair, detailed placement and the placed timing
source [file dirname [info script]]/setup.tcl

read_physical
read_db $build/4_1_global_place.odb
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# Ports get their own buffers, then slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0.0 -max_passes 10 -skip_pin_swap

# repair_timing can string dozens of rebuffer cells on a side path and then
# fail on it: every rebuffer cell that follows another one goes. Without
# names remove_buffers strips every buffer, so it runs only on a list.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
    set name [get_full_name $inst]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {[string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
                lappend chained $name
            }
        }
    }
}
set chained [lsort -unique $chained]
puts "place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -max_passes 2 -skip_pin_swap -skip_buffering
}

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -format end
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/4_place.max.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/4_place.min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place.electrical.txt
save_stage 4_place
