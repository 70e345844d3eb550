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
