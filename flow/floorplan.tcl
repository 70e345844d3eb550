# Floorplan: netlist, outline, macros, pins and scan flops
source [file dirname [info script]]/setup.tcl

read_physical
read_verilog $build/1_synth.v
link_design $level
read_constraints
set_layer_parasitics

# Buffers from synthesis go; placement repairs what the layout needs
remove_buffers

source [file dirname [info script]]/$level.floorplan.tcl

# Synthesis leaves one tie cell for every constant, which would drive the
# reset pin of every register without a reset: one tie cell for every 8
# loads, the kit's fanout limit
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -max_fanout 8 $library/$cell/$port
}

# Scan flops go in before the grid, since scan_replace fails once the
# grid is built on this kit. Chains are stitched after global placement.
scan_replace

report_design_area
save_stage 2_floorplan
