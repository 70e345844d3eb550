# snp_partition, scan shift mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shifting: scan enable high, clock gates open and resets from the pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Every input comes from a repeater of the top's spine, and every output
# drives one top buffer plus its stub of wire at the pin.
set data_inputs [get_ports {
    rst_n snap_in_valid snap_in_data* snap_in_channel* snap_in_abort snap_out_ready cfg_*
    gs_command_valid gs_command_store gs_command_slot* gs_write_*
    bist_enable bist_men bist_wen bist_ren bist_address* bist_pattern bist_clear init_request
    scan_in* scan_en test_mode
}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.02 [all_outputs]

# The partition's timing views are written without a driver on the clock
# port, which would otherwise be counted into every arc of the view
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

set outside [at_mean_arrival clk]

# Snapshot input from the distributor, registered at the pin
set_input_delay {*}$outside -max 4.3 [get_ports {snap_in_valid snap_in_data* snap_in_channel* snap_in_abort}]
set_input_delay {*}$outside -min 0.0 [get_ports {snap_in_valid snap_in_data* snap_in_channel* snap_in_abort}]
set_output_delay {*}$outside -max 4.3 [get_ports snap_in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports snap_in_ready]

# Residual output to the merge
# snap_out_ready comes from the merge's order logic and drives only the load
# enable of the output register, so it gets a shorter outside budget.
set_output_delay {*}$outside -max 4.3 [get_ports {snap_out_valid snap_out_data* snap_out_channel*}]
set_output_delay {*}$outside -min 0.0 [get_ports {snap_out_valid snap_out_data* snap_out_channel*}]
set_input_delay {*}$outside -max 3.0 [get_ports snap_out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports snap_out_ready]

# Configuration from the ring node, core side
set_input_delay {*}$outside -max 4.3 [get_ports {cfg_beta* cfg_interval* cfg_enable*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_beta* cfg_interval* cfg_enable*}]

# Gram-Schmidt unit
set_input_delay {*}$outside -max 4.3 [get_ports {gs_command_valid gs_command_store gs_command_slot* gs_write_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {gs_command_valid gs_command_store gs_command_slot* gs_write_*}]
set_output_delay {*}$outside -max 4.3 [get_ports {gs_request* gs_urgent gs_command_ready gs_read_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {gs_request* gs_urgent gs_command_ready gs_read_*}]

# Memory BIST and initialization
set_input_delay {*}$outside -max 4.3 [get_ports {bist_enable bist_men bist_wen bist_ren bist_address* bist_pattern bist_clear init_request}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_enable bist_men bist_wen bist_ren bist_address* bist_pattern bist_clear init_request}]
set_output_delay {*}$outside -max 4.3 [get_ports {bist_fail idle init_busy}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail idle init_busy}]

# Reset from the top's synchronizer on clk, next to the clock pin. It fans
# out to every register of the partition, so the tree gets the larger share.
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 4.3 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
