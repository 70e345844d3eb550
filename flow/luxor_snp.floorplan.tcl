# Top outline: two rows of two partitions with the spine between them.
# The north row is placed R0 and the south row MX, so that every partition
# has its pins on the spine and west stays west.
set partition_master [[ord::get_db] findMaster snp_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set channel [expr {83 * 0.48}]
set margin [expr {5 * 3.78}]
# The spine is 120 rows high, not the planned 250 um: at 87 rows its
# 38,000 cells filled 61% of the rows, and global routing overflowed on
# Metal2 and Metal3 across the whole spine (run 25). 120 rows are 63
# global-route cells of 7.2 um, so both partition rows' edges fall on cell
# boundaries (see the grid origin in the route stage).
set spine_height [expr {120 * 3.78}]
set width [expr {2 * $partition_width + $channel}]
set height [expr {2 * $margin + 2 * $partition_height + $spine_height}]
# The core keeps clear of the edge strips, where the supply ring runs
set ring_x [expr {39 * 0.48}]
initialize_floorplan -site CoreSite -die_area "0 0 $width $height" \
    -core_area "$ring_x $margin [expr {$width - $ring_x}] [expr {$height - $margin}]"
make_layer_tracks

set block [ord::get_db_block]
set spine_bottom [expr {$margin + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set east [expr {$partition_width + $channel}]
set north [expr {$spine_top}]

# Partitions, set by the database so that they keep the 0.48 um grid of
# their strap and pin pattern
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {name x y orient} [list \
        u_partition0 0     $margin R0 \
        u_partition2 $east $margin R0 \
        u_partition1 0     $north R0 \
        u_partition3 $east $north R0] {
    set inst [$block findInst $name]
    if {$name in {u_partition0 u_partition2}} {
        set orient MX
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Gram-Schmidt working memories
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}
lassign [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] memory_south memory_north
set memory_master [[$block findInst $memory_south] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set centre [expr {$width / 2}]

# Working memories stacked at the west end of the spine, their pin rows
# facing across a channel of 24 rows that holds the read registers at the
# pins. The CMAC reads both memories in the same cycle. Side by side in
# the middle of the spine, it was placed on both sides of them and its nets
# ran round them (setup -5.15 ns at global route, run 48); stacked west of
# the centre it still wrapped round the stack (-2.36 ns, 2,858 overflows,
# run 44). At the west end it lies on one side only (-1.41 ns, 103
# overflows, run 47). The stack keeps clear of the partitions' snapshot
# pins (x 10 to 185, 1,678 to 2,086 and 3,579 to 3,750 um), where the
# snapshot buses cross the spine, and the buses pass it in the 31 rows left
# above and below. Placement regions for the CMAC made the global placer
# diverge (runs 43, 45 and 46).
set channel_rows 24
set memory_x 216.0
set stack_rows [expr {round((2 * $memory_height) / 3.78) + $channel_rows}]
set south_y [expr {$spine_bottom + round((120 - $stack_rows) / 2.0) * 3.78}]
set north_y [expr {$south_y + $memory_height + $channel_rows * 3.78}]
place_macro -macro_name $memory_south -location [list $memory_x $south_y] -orientation MX
place_macro -macro_name $memory_north -location [list $memory_x $north_y] -orientation R0
foreach name [list $memory_south $memory_north] {
    [$block findInst $name] setPlacementStatus FIRM
}


# Metal4 closed over the memories. Their supply pins and obstructions
# leave gaps of about 3 um on Metal4 that the global router counted as
# room, and the detailed router then shorted 740 wires against the pins
# and the grid's vias there (run 39).
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach name [list $memory_south $memory_north] {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Standard cells only in the spine: the channels between partitions and
# the edge strips stay plain
foreach row [$block getRows] {
    set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
    if {$y < $spine_bottom - 0.001 || $y > $spine_top - 3.78 + 0.001} {
        odb::dbRow_destroy $row
    }
}
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Pins. Snapshot input on the west edge and output on the east edge, both
# across the spine on Metal3. Clock, reset, ring, TAP and scan on the
# south edge at the centre channel, on Metal2 and Metal4 alternately.
proc bus_order {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
proc side_pins {patterns x y_first pitch} {
    set y $y_first
    foreach pattern $patterns {
        foreach name [bus_order $pattern] {
            place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {2.0 0.2} -force_to_die_boundary
            set y [expr {$y + $pitch}]
        }
    }
}
set side_pitch 2.94
set side_first [expr {$spine_bottom + 18.48}]
side_pins {in_valid in_channel* in_data* in_ready} 1.0 $side_first $side_pitch
side_pins {out_ready out_valid out_channel* out_data*} [expr {$width - 1.0}] $side_first $side_pitch

set south {}
foreach pattern {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*
        tck trst_n tms tdi tdo rst_n scan_en test_mode scan_in* scan_out*} {
    lappend south {*}[bus_order $pattern]
}
set half [expr {[llength $south] / 2}]
set south [concat [lrange $south 0 [expr {$half - 1}]] clk [lrange $south $half end]]
set x [expr {round($centre / 0.48) * 0.48 - $half * 0.48}]
set layer_index 0
foreach name $south {
    set layer [lindex {Metal2 Metal4} [expr {$layer_index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x 1.0] -pin_size {0.2 2.0} -force_to_die_boundary
    set x [expr {$x + 0.48}]
    incr layer_index
}
