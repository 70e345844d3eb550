# Top grid. TopMetal2 carries power only: its straps run north-south over
# the partitions' TopMetal1 straps of the same net, joined by via arrays,
# and reach the spine's Metal1 rails by stacked vias. pdngen lays straps,
# and the grid check and drop analysis model them, along a layer's
# preferred direction, so the top's database records TopMetal2 as vertical.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
$topmetal2 setDirection VERTICAL

# Same pitch and offset as the partition straps, whose columns start at
# multiples of the pitch. pdngen counts the offset from the core's edge.
set strap_pitch 63.36
set strap_width 6.0
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_offset [expr {fmod(12.0 - $core_x + 10 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal2}

# Partitions by their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells snp_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Working memories
define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary -halo 4.0
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -spacing 7.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal2}

pdngen

# Signal keep-out on TopMetal1 around the memory grid's via stacks. The
# stream-out draws each Metal5-to-TopMetal1 array of a stack with a 6.0 x
# 2.94 um TopMetal1 pad, wider than the 5.82 um that the router reads in
# the database, and TopMetal1 signal wires on the next track then stood
# 1.58 um from it against the 1.64 um of TM1.b (top runs 47 and 49, 12
# errors over the working memories). The keep-out is that pad grown by the
# spacing on every side.
set tm1_space 1.64
foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        continue
    }
    set outline [$memory getBBox]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"
                        || ![string match via5_6_* [[$box getBlockVia] getName]]} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
                    continue
                }
                set half_x [ord::microns_to_dbu [expr {3.0 + $tm1_space}]]
                set half_y [ord::microns_to_dbu [expr {1.47 + $tm1_space}]]
                odb::dbObstruction_create $block $topmetal1 [expr {$x - $half_x}] [expr {$y - $half_y}] \
                    [expr {$x + $half_x}] [expr {$y + $half_y}]
            }
        }
    }
}

# Edge rings and taps. Each edge strip holds a VDD band on TopMetal2 along
# the die edge and a VSS band on TopMetal1 under it and beyond it. The VDD
# straps run into their band, the VSS straps stop short of it and drop onto
# theirs through via arrays. Every tap sits midway between two straps of
# its net, so that its current splits both ways along the band before it
# enters a strap. The floorplan document derives the sizes.
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set tap_width 24.0
set vdd_band_top 10.5
set vss_band {1.0 16.5}
set vss_strap_foot 12.5
set strap_end_width 20.0
set strap_end_length [expr {$core_y + 40.0}]
set band_gap 3.0
set cut_pitch 1.96

# A TopVia2 array filling a rectangle, in um from the south edge; on the
# north edge the rectangle is mirrored
proc via_array {wire edge x0 y0 x1 y1} {
    global tech block height cut_pitch
    if {$edge eq "north"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set columns [expr {int(($x1 - $x0 - 1.0 + 1.06) / $cut_pitch)}]
    set rows [expr {int(($y1 - $y0 - 1.0 + 1.06) / $cut_pitch)}]
    set name topvia2_${rows}x${columns}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer [$tech findLayer TopVia2]
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize 900
        $params setYCutSize 900
        $params setXCutSpacing 1060
        $params setYCutSpacing 1060
        foreach side {XBottom YBottom XTop YTop} {
            $params set${side}Enclosure 500
        }
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        set via [odb::dbVia_create $block $name]
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] \
        [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]] RING
}

# A rectangle in um from the south edge, mirrored on the north edge
proc edge_box {wire layer edge x0 y0 x1 y1 {kind RING}} {
    global height
    if {$edge eq "north"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    odb::dbSBox_create $wire $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] $kind
}

# Tap places: five per edge, alternating VDD and VSS, each on the nearest
# strap of the other net. VDD straps have their centres at 12 um plus
# multiples of the pitch, VSS straps half a pitch on.
set taps {}
for {set i 0} {$i < 5} {incr i} {
    set x [expr {$width * ($i + 0.5) / 5}]
    foreach edge {north south} {
        set net_name [expr {($i % 2 == 0) == ($edge eq "north") ? "VDD" : "VSS"}]
        set first [expr {$net_name eq "VSS" ? 12.0 : 12.0 + $strap_pitch / 2}]
        set centre [expr {$first + round(($x - $first) / $strap_pitch) * $strap_pitch}]
        lappend taps $edge $net_name $centre
    }
}

# Strap centres of each net, from pdngen's straps across the core
set strap_centres [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal2 && [$box getWireShapeType] eq "STRIPE"
                    && [ord::dbu_to_microns [$box yMin]] <= $core_y} {
                dict lappend strap_centres $net_name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach edge {north south} {
        set gaps {}
        foreach {tap_edge tap_net centre} $taps {
            if {$tap_edge eq $edge && $tap_net eq "VSS"} {
                lappend gaps $centre
            }
        }

        # Bands: VSS runs the whole width, VDD breaks where a VSS tap crosses it
        if {$net_name eq "VSS"} {
            edge_box $wire $topmetal1 $edge 1.0 [lindex $vss_band 0] [expr {$width - 1.0}] [lindex $vss_band 1]
        } else {
            set start 0.0
            foreach centre [lsort -real $gaps] {
                edge_box $wire $topmetal2 $edge $start 0.0 [expr {$centre - $tap_width / 2 - $band_gap}] $vdd_band_top
                set start [expr {$centre + $tap_width / 2 + $band_gap}]
            }
            edge_box $wire $topmetal2 $edge $start 0.0 $width $vdd_band_top
        }

        # Strap ends, wider from the band to past the partitions' edge. A VDD
        # strap above a VSS tap keeps its end at the core's edge.
        foreach centre [dict get $strap_centres $net_name] {
            if {[lsearch -exact [lmap gap $gaps {expr {abs($gap - $centre) < 0.01}}] 1] >= 0} {
                continue
            }
            set x0 [expr {$centre - $strap_end_width / 2}]
            set x1 [expr {$centre + $strap_end_width / 2}]
            if {$net_name eq "VDD"} {
                edge_box $wire $topmetal2 $edge $x0 0.0 $x1 $strap_end_length STRIPE
            } else {
                edge_box $wire $topmetal2 $edge $x0 $vss_strap_foot $x1 $strap_end_length STRIPE
                via_array $wire $edge $x0 $vss_strap_foot $x1 [lindex $vss_band 1]
            }
        }
    }
}

# Supply pins: only the taps. pdngen made none, as no strap reaches the edge.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
}
foreach {edge net_name centre} $taps {
    set net [$block findNet $net_name]
    set x0 [expr {$centre - $tap_width / 2}]
    set x1 [expr {$centre + $tap_width / 2}]
    # A VSS tap is a pad in the gap of the VDD band, joined to the VSS band
    # below it; a VDD tap is part of its band
    if {$net_name eq "VSS"} {
        set wire [odb::dbSWire_create $net ROUTED]
        edge_box $wire $topmetal2 $edge $x0 0.0 $x1 $vdd_band_top
        via_array $wire $edge $x0 [lindex $vss_band 0] $x1 $vdd_band_top
    }
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    set y0 [expr {$edge eq "north" ? $height - $vdd_band_top : 0.0}]
    odb::dbBox_create $bpin $topmetal2 {*}[lmap value [list $x0 $y0 $x1 [expr {$y0 + $vdd_band_top}]] {ord::microns_to_dbu $value}]
    $bpin setPlacementStatus FIRM
    puts "tap: $net_name on the $edge edge at x = [format %.2f $centre] um"
}
