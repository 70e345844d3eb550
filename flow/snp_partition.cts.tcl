# Partition trunk: from the clock pin in the middle of the south edge,
# north to the centre of the registers, where the tree starts
set clock_net [$block findNet clk]
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] - pin_location_x -
set pin_x [expr {$pin_location_x / double($dbu)}]

set count 0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lassign [$iterm getAvgXY] - x y
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set centre_y [expr {$sum_y / $count / $dbu}]
puts "cts: trunk from ($pin_x, 0) to ($pin_x, $centre_y), $count registers"

set entry [trunk_buffer clk_trunk_entry sg13g2_buf_16 $pin_x 8.0 $clock_net]
set root [trunk_buffer clk_trunk_root sg13g2_buf_16 $pin_x $centre_y $entry]
move_loads $clock_net $root {clk_trunk_entry}

set tree_roots [list $root]
set trunk_nets [list $clock_net $entry]

# Registers in the basis channel (between the two basis memories, and west
# of the memories' east end) get a tree of their own. The tree builder does
# not see the memories, and reached the channel's read registers through
# branches round them: in partition run 60 they came 0.25 to 0.33 ns after
# the partition's median register, the latest of the partition. The
# channel's root stands at the memories' east end, fed from the trunk by
# clk_trunk_regions beside clk_trunk_root, and the clock-tree repair stage
# puts a chain of buffers in front of it to bring its registers to the main
# tree's mean latency, as for the clock gates.
set basis_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set box [$inst getBBox]
        lappend basis_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $basis_boxes] != 2} {
    error "cts: [llength $basis_boxes] basis memories found, not 2"
}
lassign [lsort -integer -index 1 $basis_boxes] lower_box upper_box
set channel_bottom [lindex $lower_box 3]
set channel_top [lindex $upper_box 1]
set channel_x_max [expr {max([lindex $lower_box 2], [lindex $upper_box 2]) + round(40.0 * $dbu)}]
set channel_sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
    }
    lassign [$iterm getAvgXY] - x y
    if {$x <= $channel_x_max && $y > $channel_bottom && $y < $channel_top} {
        lappend channel_sinks $iterm
    }
}
if {[llength $channel_sinks]} {
    set region_x [expr {$channel_x_max / double($dbu) + 16.0}]
    set region_feed [trunk_buffer clk_trunk_regions sg13g2_buf_16 $pin_x [expr {$centre_y - 7.56}] $entry]
    set channel_net [trunk_buffer clk_region_channel sg13g2_buf_16 $region_x \
        [expr {($channel_bottom + $channel_top) / 2.0 / $dbu}] $region_feed]
    foreach iterm $channel_sinks {
        $iterm disconnect
        $iterm connect $channel_net
    }
    lappend tree_roots $channel_net
    lappend trunk_nets $region_feed
    puts "cts: [llength $channel_sinks] registers on the basis channel's tree"
}
