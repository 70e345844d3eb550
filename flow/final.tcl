# Hand-off views of the routed level: database, DEF, netlist, SPEF per
# corner and timing reports
source [file dirname [info script]]/setup.tcl

read_physical
# FINAL_SOURCE names another routed stage, such as 6_route for a level
# taken to hand-off without an ECO round
set source 7_eco
if {[info exists ::env(FINAL_SOURCE)]} {
    set source $::env(FINAL_SOURCE)
}
read_db $build/$source.odb
set ::clock_tree_built 1
read_constraints

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_all_corners $build/final.spef

set reports $build/reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/final.max.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/final.min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.txt
