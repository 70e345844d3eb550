# Clock-tree helpers shared by the tree and repair stages

# Trunk buffers are placed by hand at a legal site next to the point the
# level script asks for, and fixed there before the tree builder runs
proc trunk_buffer {name master x y input_net} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set row_height 3.78
    set site 0.48
    set legal_x [expr {round(round($x / $site) * $site * $dbu)}]
    set legal_y [expr {round(round($y / $row_height) * $row_height * $dbu)}]
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $legal_y} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation $legal_x $legal_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

# Late leaves move one level up the tree. The tree builder reaches leaves in
# the basis channel and round memories through long wires, and left the
# channel's read registers 0.3 to 0.5 ns after the rest of the partition
# (run 41). A leaf buffer whose output is later than the median leaf by more
# than the margin is driven from its parent's input net instead.
proc hoist_late_leaves {margin passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set arrivals {}
        foreach leaf [get_cells -quiet clkbuf_leaf_*] {
            set output [get_pins -of_objects $leaf -filter "direction == output"]
            lappend arrivals [list [get_full_name $leaf] [get_property $output arrival_max_rise]]
        }
        if {![llength $arrivals]} {
            error "cts: no leaf buffers found"
        }
        set sorted [lsort -real -index 1 $arrivals]
        set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
        set latest [lindex $sorted end 1]
        set moved 0
        foreach entry $sorted {
            lassign $entry name arrival
            if {$arrival <= $median + $margin} {
                continue
            }
            set leaf_input [get_pins $name/A]
            set parent_net [get_nets -of_objects $leaf_input]
            set parent_driver [get_pins -of_objects $parent_net -filter "direction == output"]
            set parent [get_cells -of_objects $parent_driver]
            if {![string match clkbuf_* [get_full_name $parent]]} {
                continue
            }
            set upper_net [get_nets -of_objects [get_pins [get_full_name $parent]/A]]
            if {[llength [get_pins -of_objects $upper_net -filter "direction == input"]] >= 8} {
                continue
            }
            set iterm [[[ord::get_db_block] findInst $name] findITerm A]
            $iterm disconnect
            $iterm connect [[ord::get_db_block] findNet [get_full_name $upper_net]]
            incr moved
        }
        puts [format "cts: pass %d, median leaf %.3f ns, latest %.3f ns, %d leaves moved up" \
            $pass $median $latest $moved]
        if {!$moved} {
            break
        }
    }
}
