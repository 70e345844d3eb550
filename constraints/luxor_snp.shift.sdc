# luxor_snp, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks, asynchronous to each other
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shifting: scan enable high, clock gates open and resets from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Neighbours drive every input through a buffer of their own, and every
# output sees one neighbour input plus its stub of wire at the edge.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {
    clk ring_clk tck rst_n in_valid in_data* in_channel* out_ready ring_rst_n ring_in_valid ring_in_data*
    tms tdi trst_n scan_en test_mode scan_in*
}]
set_load 0.02 [all_outputs]

# Snapshot input from the abutting channelizer
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.2 [get_ports {in_valid in_data* in_channel*}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data* in_channel*}]
set_output_delay {*}$core -max 3.2 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Snapshot output to the beamformer
set_output_delay {*}$core -max 3.9 [get_ports {out_valid out_data* out_channel*}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data* out_channel*}]
set_input_delay {*}$core -max 3.9 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# Register ring, 40% of the ring period outside
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# JTAG TAP. tdo is launched on the falling edge of tck and taken by the
# tester on the next rising edge.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 40.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 40.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# Scan ports. Chain 19 runs on ring_clk, the others on clk.
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 19} {incr i} {
    lappend core_scan_in "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}
set_input_delay {*}$core -max 3.2 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3.2 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous resets
# Assertion is asynchronous and release passes each domain's synchronizer,
# so the pins are bounded to one core period and have no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
# No hold check on the asynchronous resets, as above
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# Crossings between clocks
# Configuration, status and BIST requests cross as held data with a
# four-phase handshake through two-flop synchronizers. Each crossing is
# bounded to one core period, so held data settles before its request is
# seen, and it has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held-data crossing, as above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Held-data crossing, as above
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Held-data crossing, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Held-data crossing, as above
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Held-data crossing, as above
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Held-data crossing, as above
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Held-data crossing, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
