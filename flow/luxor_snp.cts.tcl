# Top trunk: from the clock pin at the south centre up the centre channel
# to the spine centre, then west and east along the spine to the partition
# clock pins, and to the root of the spine's own tree
set clock_net [$block findNet clk]
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] - pin_location_x -
set centre_x [expr {$pin_location_x / double($dbu)}]

set spine_bottom 1e12
set spine_top 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set spine_bottom [expr {min($spine_bottom, $y)}]
    set spine_top [expr {max($spine_top, $y)}]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]

set spine [trunk_buffer clk_trunk_spine sg13g2_buf_16 $centre_x $spine_y $clock_net]
set core [trunk_buffer clk_trunk_root sg13g2_buf_16 $centre_x [expr {$spine_y + 3.78}] $spine]

# The two working memories, which lie west of the centre across the spine
set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set box [$inst getBBox]
        lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $memory_boxes] != 2} {
    error "cts: [llength $memory_boxes] working memories found, not 2"
}
lassign [lsort -integer -index 1 $memory_boxes] south_box north_box
set region_x_max [expr {max([lindex $south_box 2], [lindex $north_box 2]) + round(40.0 * $dbu)}]
set band_limits [list [lindex $south_box 1] [lindex $south_box 3] [lindex $north_box 1] [lindex $north_box 3]]

# One branch buffer above each pair of partition clock pins, and one
# buffer beside each partition clock pin. Run 59 drove each pair of pins
# straight from its branch buffer: the route to u_partition0 took a detour
# (799 um of wire on the west branch against 499 um on the east), its pin
# got a slew buffer in the ECO round, and its registers were clocked
# 0.2 ns after those of the other three partitions. The west pins lie
# above and below the working memories, so the west branch buffer sits
# just east of them, and its wires to the pins' buffers pass round the
# memories' end (run 60, with the branch at the pins: the west partitions
# 0.25 to 0.32 ns after the east ones).
set branches {}
foreach {side north south} {west u_partition1 u_partition0 east u_partition3 u_partition2} {
    lassign [[[$block findInst $north] findITerm clk] getAvgXY] - pin_x -
    set branch_x [expr {$pin_x < $region_x_max && $pin_x > [lindex $south_box 0] ? $region_x_max : $pin_x}]
    set branch [trunk_buffer clk_trunk_$side sg13g2_buf_16 [expr {$branch_x / double($dbu)}] $spine_y $spine]
    lappend branches $branch
    foreach name [list $north $south] {
        set iterm [[$block findInst $name] findITerm clk]
        lassign [$iterm getAvgXY] - pin_x pin_y
        set pin_x [expr {$pin_x / double($dbu)}]
        set pin_y [expr {$pin_y / double($dbu)}]
        # Beside the pin, on the spine's side of it
        set buffer_y [expr {$pin_y < $spine_y ? $pin_y + 8.0 : $pin_y - 12.0}]
        set feed [trunk_buffer clk_trunk_$name sg13g2_buf_16 $pin_x $buffer_y $branch]
        $iterm disconnect
        $iterm connect $feed
        lappend branches $feed
    }
}
move_loads $clock_net $core {clk_trunk_spine}

# Registers round the two working memories get trees of their own. The tree
# builder does not see the memories: in run 59 a branch from the channel
# between them to north of them took 1,252 um of wire round a memory, and
# the next one 1,112 um back, which left about 250 registers of the west
# spine 0.2 to 0.5 ns after the top's other registers. Each band beside
# the memories (south, channel, north; registers west of the memories join
# the nearest) has a root of its own at the memories' east end, driven by
# clk_trunk_regions from the spine buffer, apart from the partitions'
# branch (run 60 drove them from clk_trunk_west, whose partitions then came
# late). The clock-tree repair stage then sets a chain of buffers in front
# of each region root to bring its registers to the main tree's mean
# latency, as for the clock gates.
proc memory_band {y limits} {
    lassign $limits south_bottom south_top north_bottom north_top
    if {$y < $south_bottom} {
        return south
    } elseif {$y < $south_top} {
        return [expr {$y - $south_bottom < $south_top - $y ? "south" : "channel"}]
    } elseif {$y < $north_bottom} {
        return channel
    } elseif {$y < $north_top} {
        return [expr {$y - $north_bottom < $north_top - $y ? "channel" : "north"}]
    }
    return north
}
set band_sinks [dict create south {} channel {} north {}]
foreach iterm [$core getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
    }
    lassign [$iterm getAvgXY] - x y
    if {$x > $region_x_max} {
        continue
    }
    dict lappend band_sinks [memory_band $y $band_limits] $iterm
}
# Beside the west branch buffer, two rows below it
set region_x [expr {$region_x_max / double($dbu) + 16.0}]
set region_feed [trunk_buffer clk_trunk_regions sg13g2_buf_16 $region_x [expr {$spine_y - 7.56}] $spine]
lappend branches $region_feed
set tree_roots {}
foreach band {south channel north} {
    set sinks [dict get $band_sinks $band]
    if {![llength $sinks]} {
        continue
    }
    switch $band {
        south {set y [expr {([lindex $band_limits 0] + $spine_bottom) / 2.0}]}
        channel {set y [expr {([lindex $band_limits 1] + [lindex $band_limits 2]) / 2.0}]}
        north {set y [expr {([lindex $band_limits 3] + $spine_top) / 2.0}]}
    }
    set net [trunk_buffer clk_region_$band sg13g2_buf_16 $region_x [expr {$y / $dbu}] $region_feed]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tree_roots $net
    puts "cts: [llength $sinks] registers on the $band region's tree"
}

set tree_roots [concat [list $core [$block findNet ring_clk] [$block findNet tck]] $tree_roots]
set trunk_nets [concat [list $clock_net $spine] $branches]

# Keep-outs round the trunk buffers: no cell in the row above or below a
# trunk buffer, nor within 4.8 um of it in its own row, until the first
# ECO round fills them with filler cells. clk_trunk_root is left out:
# it drives the main tree's root net, and the tree builder moves it to
# that tree's sinks (top run 63: 507 um east of the spine buffer).
# In top run 63 the detailed router reached clk_trunk_west's output pin, between the pins and wires
# of the Gram-Schmidt logic packed round it, through single-width Metal2
# jogs of 0.68, 2.72 and 3.14 um before the wire could take the trunk
# rule (the trunk check allows 3 um). The east buffer, with fewer
# neighbours, needed 1.04 um at most. The buffers are fixed, so that the
# legalization moves the neighbours out of the keep-outs, not the buffers.
set keepout_x [expr {round(4.8 * $dbu)}]
set trunk_boxes {}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] && [$inst getName] ne "clk_trunk_root"} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend trunk_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# A keep-out stops short of another trunk buffer in its row: a fixed cell
# inside a placement blockage fails the placement check
proc keepout_pieces {x0 y0 x1 y1 boxes} {
    set pieces [list [list $x0 $x1]]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1} {
            continue
        }
        set cut {}
        foreach piece $pieces {
            lassign $piece px0 px1
            if {$bx1 <= $px0 || $bx0 >= $px1} {
                lappend cut $piece
                continue
            }
            if {$bx0 > $px0} {
                lappend cut [list $px0 $bx0]
            }
            if {$bx1 < $px1} {
                lappend cut [list $bx1 $px1]
            }
        }
        set pieces $cut
    }
    return $pieces
}
set keepout_count 0
foreach box $trunk_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set height [expr {$box_y1 - $box_y0}]
    set x_min [expr {$box_x0 - $keepout_x}]
    set x_max [expr {$box_x1 + $keepout_x}]
    foreach {x0 y0 x1 y1} [list \
        $x_min $box_y1 $x_max [expr {$box_y1 + $height}] \
        $x_min [expr {$box_y0 - $height}] $x_max $box_y0 \
        $x_min $box_y0 $box_x0 $box_y1 \
        $box_x1 $box_y0 $x_max $box_y1] {
        foreach piece [keepout_pieces $x0 $y0 $x1 $y1 $trunk_boxes] {
            lassign $piece px0 px1
            odb::dbBlockage_create $block $px0 $y0 $px1 $y1
            incr keepout_count
        }
    }
}
puts "cts: $keepout_count keep-outs round [llength $trunk_boxes] trunk buffers"
