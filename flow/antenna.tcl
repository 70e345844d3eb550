# Antennas left by the last ECO round. Top run 58's second round left the
# scan port net tms at a Metal2 ratio of 283 against 200 after two passes
# of one diode each. Here each pass may add up to three diodes a net, and
# every wire is routed again from the guides, as in an ECO round. The stage
# fails if a violation is left.
source [file dirname [info script]]/setup.tcl

read_physical
read_db $build/$::env(ANTENNA_SOURCE).odb
set_signal_layers
set block [ord::get_db_block]
file mkdir $build/reports

remove_fillers
global_route -start_incremental
# A diode at each memory input, where the level asks for them
# (flow/block_antennas.tcl)
if {$::env(MEMORY_ANTENNAS) ne ""} {
    source [file dirname [info script]]/block_antennas.tcl
    place_memory_antennas
}
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_antenna.congestion.rpt

set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "antenna: wires of $destroyed nets removed"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/7_antenna.drc.rpt -verbose 1

set passes 0
while {[check_antennas] && $passes < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build/reports/7_antenna.drc.rpt -verbose 1
    incr passes
}
if {[check_antennas -report_file $build/reports/7_antenna.antenna.rpt]} {
    error "antenna: violations left after $passes further passes, see $build/reports/7_antenna.antenna.rpt"
}
puts "antenna: no violation left after $passes further passes"
save_stage 7_antenna
