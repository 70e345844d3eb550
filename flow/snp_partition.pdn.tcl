# Partition grid. TopMetal1 straps are the partition's supply pins and
# reach the Metal1 rails by stacked vias. The memories' supply pins run
# upright on Metal4, so horizontal Metal5 straps over each memory cross
# them and join the TopMetal1 straps above.

# The strap pitch divides the partition's column pitch at the top
# (partition plus channel, 1900.80 um), so that the top's TopMetal2
# straps lie over these straps in both columns.
set strap_pitch 63.36
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch $strap_pitch -offset 12.0 \
    -spacing [expr {$strap_pitch / 2 - 6.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
    -grid_over_boundary -halo 4.0
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -spacing 7.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# pdngen also puts the rail ends at the outline into the supply pins,
# which the top never reaches: the pins are rebuilt from the TopMetal1
# straps alone
foreach name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
}
