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

# One branch buffer above each pair of partition clock pins
set branches {}
foreach {side north south} {west u_partition1 u_partition0 east u_partition3 u_partition2} {
    lassign [[[$block findInst $north] findITerm clk] getAvgXY] - pin_x -
    set branch [trunk_buffer clk_trunk_$side sg13g2_buf_16 [expr {$pin_x / double($dbu)}] $spine_y $spine]
    foreach name [list $north $south] {
        set iterm [[$block findInst $name] findITerm clk]
        $iterm disconnect
        $iterm connect $branch
    }
    lappend branches $branch
}
move_loads $clock_net $core {clk_trunk_spine}

set tree_roots [list $core [$block findNet ring_clk] [$block findNet tck]]
set trunk_nets [concat [list $clock_net $spine] $branches]
