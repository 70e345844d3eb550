# Top grid. TopMetal2 carries power only: its straps run north-south over
# the partitions' TopMetal1 straps of the same net, joined by via arrays,
# and reach the spine's Metal1 rails by stacked vias. TopMetal1 is left to
# signals outside the partitions, apart from the ring's north and south
# sides along the edges. pdngen lays straps, and the grid check
# and drop analysis model them, along a layer's preferred direction, so the
# top's database records TopMetal2 as vertical.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
$topmetal2 setDirection VERTICAL

# pdngen puts each ring side on the layer of that direction. With TopMetal1
# and TopMetal2 both vertical it draws only the west and east sides, which
# touch no strap and float. TopMetal1 is therefore horizontal while pdngen
# runs, so that the north and south sides cross the strap ends and join the
# taps, and vertical again for routing.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
$topmetal1 setDirection HORIZONTAL

# Same pitch and offset as the partition straps, whose columns start at
# multiples of the pitch. pdngen counts the offset from the core's edge.
set strap_pitch 63.36
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_offset [expr {fmod(12.0 - $core_x + 10 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
# Both rings stay in the 18.9 um strip below the partitions. With 7 um
# sides 1 um off the core, the inner (VSS) sides came within the partitions'
# TopMetal1 clearance and pdngen left the whole VSS ring out.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 6.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2 - 6.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions by their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells snp_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Working memories
define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary -halo 4.0
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -spacing 7.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal2}

pdngen
$topmetal1 setDirection VERTICAL

# Supply taps: the ends of ten TopMetal2 straps at the north and south
# edges, alternating VDD and VSS along each edge and spread evenly
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set tap_length 10.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    # pdngen makes a pin of every strap end at the edge; only the taps stay
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
}
set taps {}
for {set i 0} {$i < 5} {incr i} {
    set x [expr {$width * ($i + 0.5) / 5}]
    lappend taps north $x [expr {$i % 2 ? "VSS" : "VDD"}]
    lappend taps south $x [expr {$i % 2 ? "VDD" : "VSS"}]
}
foreach {edge x net_name} $taps {
    # Nearest strap of the net: VDD centres at 12 + k * pitch, VSS half a pitch on
    set first [expr {$net_name eq "VDD" ? 12.0 : 12.0 + $strap_pitch / 2}]
    set centre [expr {$first + round(($x - $first) / $strap_pitch) * $strap_pitch}]
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    set y0 [expr {$edge eq "north" ? $height - $tap_length : 0.0}]
    odb::dbBox_create $bpin $topmetal2 \
        [ord::microns_to_dbu [expr {$centre - 3.0}]] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu [expr {$centre + 3.0}]] [ord::microns_to_dbu [expr {$y0 + $tap_length}]]
    $bpin setPlacementStatus FIRM
    puts "tap: $net_name on the $edge edge at x = [format %.2f $centre] um"
}
