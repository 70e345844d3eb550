# Useful skew on the routed database. A register whose setup check misses
# the margin, while its hold and removal checks and the paths that it
# starts have time to spare, is clocked later by buffers in front of its
# clock pin. In partition run 62 the last ECO round left one miss, the
# CMAC's first_low2[26] at -0.061 ns, with 0.268 ns of hold slack at its
# inputs and 2.346 ns of setup slack on the paths from its output, and
# six more registers of the same stage within 0.05 ns. A fourth ECO round
# read +0.097 ns before its new route and -0.11 ns after it (experiment
# p62x), and sizing alone left -0.04 ns (experiment p66x). The registers
# are therefore aimed at 0.1 ns of slack, which the new route of every
# wire may take part of. The flat clock report's latest sink was 0.2 ns
# later than these registers (make signoff run 64). The top does not take
# this stage (see the Makefile).
source [file dirname [info script]]/setup.tcl

read_physical
read_db $build/$::env(SKEW_SOURCE).odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_signal_layers
extract_all_corners $build/7_skew.before.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set block [ord::get_db_block]
file mkdir $build/reports

# Setup slack aimed at, and the slack that hold, removal and the paths from
# the register must keep after the delay (the ECO rounds' hold margin is
# 0.06 ns)
set margin 0.10
set spare 0.08

proc pin_slack {pin kind} {
    set slack [get_property $pin [expr {$kind eq "min" ? "slack_min" : "slack_max"}]]
    return [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]
}

# Registers that miss the margin, with what a later clock would cost them.
# The paths are read out first: a slack query on another pin runs the
# timer again, and the path objects that it held are then gone (signal 11
# on the next path of the list).
set missed [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin] {
    set name [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    if {![dict exists $missed $name]} {
        dict set missed $name [get_property $path_end slack]
    }
}
set candidates [dict create]
dict for {name setup} $missed {
    set cell [get_cells $name]
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
        continue
    }
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            set hold [expr {min($hold, [pin_slack $pin min])}]
        }
    }
    set downstream 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set downstream [expr {min($downstream, [pin_slack $pin max])}]
    }
    set room [expr {min($hold, $downstream) - $spare}]
    puts [format "skew: %s setup %.3f ns, hold %.3f ns, from its output %.3f ns" $name $setup $hold $downstream]
    if {$room < 0.09} {
        puts "skew: $name left, a buffer's 0.1 ns would cost more than it has to spare"
        continue
    }
    dict set candidates $name [list $setup $room]
}

# A register may not come later than the level's latest register by more
# than 0.06 ns, so the stage widens the spread of clock latencies by that
# much at most (the flat clock report's skew was 0.602 ns against 0.7 ns in
# make signoff run 64).
set latest 0.0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_* $master] || [string match RM_IHPSG13_* $master]} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
}
set latest_allowed [expr {$latest + 0.06}]
puts [format "skew: latest register clock latency %.3f ns" $latest]

remove_fillers
global_route -start_incremental
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [$inst getPlacementStatus]
}
set count 0
dict for {name entry} $candidates {
    lassign $entry setup room
    set clock_pin [get_pins $name/CLK]
    set start [get_property $clock_pin arrival_max_rise]
    set stages 0
    set delay 0.0
    while {$stages < 4} {
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        set iterm [sta::sta_to_db_pin $clock_pin]
        lassign [$iterm getAvgXY] - x y
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_skew_$count
        set added [expr {[get_property $clock_pin arrival_max_rise] - $start}]
        if {$added > $room || $start + $added > $latest_allowed} {
            # Taken out again: the clock pin back on the net it came from.
            # At the top (run 67) OpenROAD crashed in dbInst::destroy here;
            # no partition register has taken this path (run 66).
            set buffer [$block findInst clk_skew_$count]
            set new_net [$iterm getNet]
            $iterm disconnect
            $iterm connect [$block findNet $net]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $new_net
            break
        }
        set delay $added
        incr count
        incr stages
        if {$setup + $delay >= $margin || $delay + $delay / $stages > $room
            || $start + $delay + $delay / $stages > $latest_allowed} {
            break
        }
    }
    puts [format "skew: %s clocked %.3f ns later by %d buffers" $name $delay $stages]
}
puts "skew: [dict size $candidates] registers, $count buffers"

# Only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]]} {
        set status [dict get $before_insts [$inst getName]]
        if {$status ne "FIRM"} {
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
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_skew.congestion.rpt
check_placement -verbose

# Every wire is routed again from the guides, as in an ECO round. With the
# other wires kept, a first try of this stage on partition run 62 found
# 408,000 violations after the router's first pass, and without the port
# and memory nets taken up as well it stopped on its own jogs onto their
# off-grid pins (DRT-1010).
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
puts "skew: wires of $destroyed nets removed"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/7_skew.drc.rpt -verbose 1

# Antennas left on the new routes, as in an ECO round (four nets in the
# first try of this stage on partition run 62)
set rounds 0
while {[check_antennas] && $rounds < 2} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build/reports/7_skew.drc.rpt -verbose 1
    incr rounds
}
if {[check_antennas -report_file $build/reports/7_skew.antenna.rpt]} {
    error "skew: antenna violations left after $rounds rounds, see $build/reports/7_skew.antenna.rpt"
}

save_stage 7_skew
extract_all_corners $build/7_skew.spef
report_worst_slack -max
report_worst_slack -min
report_tns
