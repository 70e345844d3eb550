# Placement repair, detailed placement and the placed timing
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl

read_physical
read_db $build/4_1_global_place.odb
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# The functional SDC holds the test controls by case analysis, which keeps
# buffer_ports and repair_design off their nets: scan_en reached 4,309 pins
# unbuffered and bist_enable had no port buffer. The analysis is lifted for
# both.
set held [get_ports -quiet {scan_en test_mode bist_enable}]
unset_case_analysis $held

# Ports get their own buffers, then slew, load and fanout
estimate_parasitics -placement
buffer_ports
flow_slew_limit
repair_design
size_reset_tree
read_constraints
flow_slew_limit
repair_timing -setup -setup_margin 0.0 -max_passes 10 -skip_pin_swap

remove_rebuffer_chains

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
