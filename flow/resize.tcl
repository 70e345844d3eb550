# Setup repair by cell sizing alone on the last ECO round's extracted
# routes, and buffers moved beside the weak gates that drive them from far
# away. A third ECO round at the top stopped in its first setup pass
# with RSZ-0074 (top run 63: no complete global route for a net of the
# Gram-Schmidt CMAC, found while buffering it). Sizing builds no buffer
# tree. The repair runs inside the router's incremental window: outside
# it, the router's callback on the first resized cell crashed OpenROAD
# (signal 11 in GlobalRouter::addDirtyNet, top run 63).
source [file dirname [info script]]/setup.tcl

read_physical
set source $::env(RESIZE_SOURCE)
read_db $build/$source.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_1}
extract_all_corners $build/7_resize.before.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set block [ord::get_db_block]
file mkdir $build/reports

remove_fillers
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0.15 -max_passes 10 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

# Buffers that a weak gate drives from far away move beside it. In top run
# 63 the two last failing paths of the Gram-Schmidt CMAC ended in a buffer
# at the register, 72 and 101 um from the sg13g2_xnor2_1 and sg13g2_nand2_2
# whose only load it was: the weak gate drove the whole wire (34 fF, 0.465
# ns of slew and 0.41 ns on the first) and the strong buffer only the
# register. Beside its driver the buffer drives the wire. A buffer moves
# when it is the only load of a weaker logic gate on a path with less than
# the move margin of slack, at least 40 um from it (a repeater of a long
# wire driven by another buffer stays). The margin is 0.1 ns: in top run 82
# the routes after this stage took qr_high[18] from +0.06 to +0.004 ns, a
# path whose buffer sat 115 um from its sg13g2_xnor2_1 and had not moved at
# a margin of 0.05 ns.
set move_margin 0.10
proc drive_strength {master} {
    if {![regexp {_([0-9]+)$} $master -> strength]} {
        return 0
    }
    return $strength
}
proc far_buffers {margin distance} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin] {
        set driver ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
                continue
            }
            if {$driver eq ""} {
                continue
            }
            set load [get_cells -of_objects $pin]
            set load_master [get_property $load ref_name]
            set driver_cell [get_cells -of_objects $driver]
            set driver_master [get_property $driver_cell ref_name]
            if {![string match sg13g2_buf_* $load_master] || [string match clk* [get_full_name $load]]
                || [string match sg13g2_buf_* $driver_master] || [drive_strength $driver_master] == 0
                || [drive_strength $driver_master] >= [drive_strength $load_master]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
                continue
            }
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x0 y0
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x1 y1
            set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
            if {$length >= $distance} {
                dict set found [get_full_name $load] [list [get_full_name $driver_cell] $length]
            }
        }
    }
    return $found
}
set moved [dict create]
dict for {name entry} [far_buffers $move_margin 40.0] {
    lassign $entry driver_name length
    set inst [$block findInst $name]
    set driver [$block findInst $driver_name]
    lassign [$driver getLocation] x y
    $inst setOrient [$driver getOrient]
    $inst setLocation $x $y
    dict set moved $name 1
    puts [format "resize: %s moved beside its driver %s, %.1f um away" $name $driver_name $length]
}
puts "resize: [dict size $moved] buffers moved"

# Registers that a logic gate drives from far away move beside it. In top
# run 81 the last failing path of the Gram-Schmidt CMAC ended in an
# sg13g2_xnor2_1 that drove the register qq_high[22] alone over 119 um
# (30 fF): 0.369 ns in the gate and 0.418 ns of slew at the D pin, which
# took the register's setup time to 0.451 ns, and sizing had nothing left
# to give (-0.265 ns by the flow's count, -0.269 ns in flat timing). The
# next miss, qr_high[24], ended in an sg13g2_nand2_2 352 um from its
# register. Beside its driver the register's output drives the wire, and
# the paths from these registers had 4.2 to 5.2 ns to spare. A register
# moves when a logic gate (no buffer, no register) drives its D input
# alone on a path with less than the move margin of slack, at least 40 um
# from it.
proc far_registers {margin distance} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin] {
        set endpoint [get_property $path_end endpoint]
        set register [get_cells -of_objects $endpoint]
        if {[get_property $endpoint lib_pin_name] ne "D"
            || ![string match sg13g2_*df* [get_property $register ref_name]]} {
            continue
        }
        set net [get_nets -of_objects $endpoint]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            continue
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set driver_cell [get_cells -of_objects $driver]
        set driver_master [get_property $driver_cell ref_name]
        if {![string match sg13g2_* $driver_master] || [string match sg13g2_buf_* $driver_master]
            || [string match sg13g2_*df* $driver_master] || [string match clk* [get_full_name $driver_cell]]} {
            continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x0 y0
        lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] - x1 y1
        set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {$length >= $distance} {
            # Database names: the timing names escape the brackets of a bus bit
            dict set found [[sta::sta_to_db_inst $register] getName] \
                [list [[sta::sta_to_db_inst $driver_cell] getName] $length \
                [get_property $path_end slack]]
        }
    }
    return $found
}
dict for {name entry} [far_registers $move_margin 40.0] {
    lassign $entry driver_name length slack
    set inst [$block findInst $name]
    set driver [$block findInst $driver_name]
    lassign [$driver getLocation] x y
    $inst setOrient [$driver getOrient]
    $inst setLocation $x $y
    dict set moved $name 1
    puts [format "resize: register %s (%.3f ns) moved beside its driver %s, %.1f um away" \
        $name $slack $driver_name $length]
}
puts "resize: [dict size $moved] cells moved in all"

# Only resized and moved cells move in legalization
set locked {}
set resized 0
foreach inst [$block getInsts] {
    lassign [dict get $before_insts [$inst getName]] master status
    if {$master eq [[$inst getMaster] getName] && ![dict exists $moved [$inst getName]]} {
        if {$status ne "FIRM"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    } else {
        incr resized
    }
}
puts "resize: $resized cells resized"
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_resize.congestion.rpt
check_placement -verbose

# Every wire is routed again from the guides, as in an ECO round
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
puts "resize: wires of $destroyed nets removed"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/7_resize.drc.rpt -verbose 1

save_stage 7_resize
extract_all_corners $build/7_resize.spef
report_worst_slack -max
report_worst_slack -min
report_tns
