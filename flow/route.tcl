# Global routing, antenna repair, fill and detailed routing
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl

read_physical
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# Metal2 carries the pin access of every cell, so it keeps most of its
# room for the detailed router. The top's spine, with its denser datapath,
# keeps a little more of Metal2 and Metal3 for the global router.
if {$level eq "luxor_snp"} {
    set_global_routing_layer_adjustment Metal2 0.55
    set_global_routing_layer_adjustment Metal3 0.4
} else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
}
set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15
# Diodes at the hardened blocks' edges, whose abstracts carry no antenna
# areas
if {[llength $::env(HARDENED)]} {
    source [file dirname [info script]]/block_antennas.tcl
    place_block_antennas
    detailed_placement
    global_connect
}

set reports $build/reports
file mkdir $reports
# A few overflows remain in the 8 um gap between the partition's two
# northern memories; the detailed router takes them up locally
global_route -congestion_report_file $reports/6_global_route.congestion.rpt \
    -congestion_iterations 20 -allow_congestion -verbose {*}[routing_grid_origin]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair with the global routes' parasitics. Placement estimates a net
# straight across a memory, while its route runs round it: in the
# partition, nets from logic south of the second basis memory to its pins
# had 4.4 ns of slew and 0.5 pF after routing (run 30), and at the top,
# nets of the Gram-Schmidt CMAC round a working memory had 3.1 ns of slew
# and the estimate fell from -0.14 ns after the tree to -5.9 ns (run 41).
# Each repair is followed by legalization and an incremental route of the
# nets it moved.
flow_slew_limit
repair_design
size_reset_tree
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_global_route.design_repair.rpt

estimate_parasitics -global_routing
# The repair at global route strung rebuffer cells too: in partition run
# 50 it added 322, and five single-strength ones in a row (0.57 ns) stood
# on the worst path at sign-off, where the ECO rounds could no longer take
# them out (remove_buffers on routed nets stops the incremental router).
# Taking the chains out here with remove_buffers crashed OpenROAD in the
# global router's net removal (top run 57; partition run 62 three times,
# also with the repairs and the removal inside the incremental window), so
# this repair sizes cells and neither adds nor removes buffers; the ECO rounds
# buffer on the extracted routes. In the partition the repairs run inside
# the router's incremental window, so that it follows the nets they change.
# The top's global routes keep a few dozen overflows over the working
# memories, and there the router's updates inside the repair stopped the
# run (GRT-0232, top run 63), so the top repairs on the global routes'
# estimate and opens the window after. At the top the hold repair had not
# finished its first iteration over 472 endpoints after 30 minutes (run 42),
# so there the ECO round takes hold.
if {$level eq "luxor_snp"} {
    repair_timing -setup -setup_margin 0.0 -max_passes 5 -skip_pin_swap -skip_buffering -skip_buffer_removal
    global_route -start_incremental
} else {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.0 -max_passes 5 -skip_pin_swap -skip_buffering -skip_buffer_removal
    repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_global_route.timing_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_1_global_route

# Antennas: diodes by the global routes, then the routes again round them.
# At the top the repair's incremental reroutes run on one thread: it had
# not ended after 50 minutes with the memories stacked (run 31), nor after
# 15 minutes past its first 88 diodes with 44 overflows left (run 42).
# There the ECO stage's post-route antenna rounds take the antennas.
if {$level ne "luxor_snp"} {
    repair_antennas sg13g2_antennanp -iterations 2 -ratio_margin 20
}
detailed_placement
check_placement -verbose

# Fill without decap, placed ahead of the detailed router
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTE_END_ITER caps the detailed router's iterations, so that a level
# whose routing does not converge still gets a database and a report of
# what is left
set iterations {}
if {[info exists ::env(ROUTE_END_ITER)]} {
    set iterations [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $reports/6_route.drc.rpt -drc_report_iter_step 1 \
    -verbose 1 {*}$iterations
check_antennas -report_file $reports/6_route.antenna.rpt
save_stage 6_route
