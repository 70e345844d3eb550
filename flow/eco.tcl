# ECO on the routed database: timing repair against extracted parasitics,
# then an incremental route of what changed
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl

read_physical
read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill leaves room for the new cells, and the router takes up the changed
# nets from the old guides
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -max_passes 5 -skip_pin_swap
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -end_incremental -congestion_report_file $build/reports/7_eco.congestion.rpt
detailed_route -output_drc $build/reports/7_eco.drc.rpt -verbose 1
check_antennas -report_file $build/reports/7_eco.antenna.rpt

extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 7_eco
