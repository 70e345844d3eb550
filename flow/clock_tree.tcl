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
