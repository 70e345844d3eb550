# ECO round on the routed database: timing repair against extracted
# parasitics, then the detailed route again from new guides. Rounds chain:
# ECO_SOURCE is the database read, ECO_STAGE the one written.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl

read_physical
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
read_db $build/$source.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_signal_layers
# Single-strength buffers are kept out of the round: repair_design put one
# on a net that the new route then made 259 fF long, with 1.21 ns of delay
# (partition run 43, second round)
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_1}
extract_all_corners $build/$stage.before.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set block [ord::get_db_block]
file mkdir $build/reports

# Fill leaves room for the new cells
remove_fillers

# Placement of every instance before the repair
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental
# A level's own clock steps on the extracted routes, ahead of the leaves
if {[file exists [file dirname [info script]]/$level.eco.tcl]} {
    source [file dirname [info script]]/$level.eco.tcl
}
# At the top the leaves are balanced in the first round only: balanced
# again on the first round's routes, 111 leaves moved and setup fell from
# -0.23 to -0.53 ns before the repair began (second round on top run 51)
if {$level ne "luxor_snp" || $stage eq "7_eco"} {
    balance_clock_leaves 0.12
}
repair_clock_pin_slew 0.15
flow_slew_limit
repair_design
repair_memory_inputs 0.45
size_reset_tree
# Setup is repaired with a margin: the flow's own extraction read top run
# 49 0.12 ns better than sign-off's (+0.04 ns against -0.083 ns)
repair_timing -setup -setup_margin 0.15 -max_passes 5 -skip_pin_swap
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10

# Hold buffers can sit far from their loads: two in run 35 drove 390 fF
# and 2.6 ns of slew into the basis channel. Slew and load are repaired
# once more after them, with a margin for the routes that follow. The
# global router's incremental routes can miss a pin once hold repair has
# split nets (partition run 60, third round: RSZ-0074 on a net beside one
# whose guides could not be restored, GRT-0304, and again after the routes
# were finished and taken up anew). The repair then runs once more on the
# placement estimate of every net.
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    puts "eco: repair_design stopped ($message); run again on the placement estimate"
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
}
size_reset_tree

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name]} {
        lassign [dict get $before_insts $name] location master status
        if {$master eq [[$inst getMaster] getName] && $status ne "FIRM"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    }
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}

global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/$stage.congestion.rpt
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
check_placement -verbose

# The detailed router routes every net from the new guides: with the old
# wires kept it found 340,000 violations after its first pass, and it reads
# its own jogs onto off-grid port and memory pins back as non-orthogonal
# segments (DRT-1010). Every signal and clock wire goes; the guides stay.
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
puts "eco: wires of $destroyed nets removed"
write_db $build/$stage.unrouted.odb

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/$stage.drc.rpt -verbose 1

# Antennas left on the detailed routes: diodes and the router again, with
# the fill taken out so that the diodes find room
set rounds 0
while {[check_antennas] && $rounds < 2} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build/reports/$stage.drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build/reports/$stage.antenna.rpt

# Saved ahead of the extraction, which drops the router's patches
save_stage $stage
extract_all_corners $build/$stage.spef
report_worst_slack -max
report_worst_slack -min
report_tns
