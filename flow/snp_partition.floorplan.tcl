# Partition outline, memories and pins. The partition is drawn as the
# north row sees it (R0), with the spine below its south edge.

# Outline of 3877 sites by 266 rows, sized for 53% utilization on the
# final database (run 35 ended at 59.2% in 3613 by 255). With the
# 39.84 um channel the column pitch at the top is 30 strap pitches.
set width [expr {3877 * 0.48}]
set height [expr {266 * 3.78}]
initialize_floorplan -site CoreSite -die_area "0 0 $width $height" -core_area "0 0 $width $height"
make_layer_tracks

# Memories by master: the basis memories in name order, then the
# inverse-correlation memory
set block [ord::get_db_block]
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}
lassign [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] basis_first basis_second
set correlation [lindex [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] 0]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [macro_size $basis_first] basis_width macro_height
lassign [macro_size $correlation] correlation_width -

# The first basis memory and the inverse-correlation memory sit side by
# side, flush with the far (north) edge, pins down towards the datapath.
# The second basis memory is mirrored below the first, so the two pin rows
# face each other across a channel for the read registers and the CMAC.
# A passage of 96 um is left at the west edge, so that the channel is
# open at both ends. Flush with the edge (run 35), every wire and clock
# branch between the channel and the logic south of the second basis
# memory ran round its east end: the read registers were clocked 0.9 ns
# late, and hold buffers south of the memory drove 390 fF into the
# channel.
set macro_gap 8.0
set channel 180.0
set west_passage 96.0
set top [expr {$height - $macro_height}]
place_macro -macro_name $basis_first -location [list $west_passage $top] -orientation R0
place_macro -macro_name $correlation -location [list [expr {$west_passage + $basis_width + $macro_gap}] $top] -orientation R0
place_macro -macro_name $basis_second -location [list $west_passage [expr {$top - $channel - $macro_height}]] -orientation MX
foreach name [list $basis_first $correlation $basis_second] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out of 4 um round each memory
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# The global placer kept out of the middle of the channel, so that the
# read registers sit along both pin rows and the channel keeps room for
# the wires between them
set band 40.0
set channel_bottom [expr {$top - $channel + $band}]
set channel_top [expr {$top - $band}]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $west_passage] [ord::microns_to_dbu $channel_bottom] \
    [ord::microns_to_dbu [expr {$west_passage + $basis_width}]] [ord::microns_to_dbu $channel_top]]
$blockage setSoft

# Pins on the south (spine) edge, Metal4, every 2.4 um within a group:
# snapshot input at the west end, configuration and Gram-Schmidt towards
# the middle, clock in the centre, BIST and control after it, snapshot
# output at the east end
proc bus_order {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
proc place_pin_row {names x pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer Metal4 -location [list $x 1.0] -pin_size {0.2 2.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}
set pitch 2.4
set west {}
foreach pattern {snap_in_valid snap_in_abort snap_in_channel* snap_in_data* snap_in_ready} {
    lappend west {*}[bus_order $pattern]
}
set middle {}
foreach pattern {cfg_beta* cfg_interval* cfg_enable* gs_request gs_request_slot* gs_urgent
        gs_command_valid gs_command_store gs_command_slot* gs_command_ready gs_read_valid gs_read_data* gs_write_valid gs_write_data*} {
    lappend middle {*}[bus_order $pattern]
}
set control {}
foreach pattern {rst_n bist_enable bist_men bist_wen bist_ren bist_address* bist_pattern bist_clear
        bist_fail init_request init_busy idle scan_en test_mode scan_in* scan_out*} {
    lappend control {*}[bus_order $pattern]
}
set east {}
foreach pattern {snap_out_ready snap_out_valid snap_out_channel* snap_out_data*} {
    lappend east {*}[bus_order $pattern]
}

set centre [expr {round($width / 2 / 0.48) * 0.48}]
place_pin_row $west 10.08 $pitch
place_pin_row $middle [expr {$centre - 9.6 - [llength $middle] * $pitch}] $pitch
place_pin -pin_name clk -layer Metal4 -location [list $centre 1.0] -pin_size {0.4 2.0} -force_to_die_boundary
place_pin_row $control [expr {$centre + 9.6}] $pitch
place_pin_row $east [expr {$width - 10.08 - [llength $east] * $pitch}] $pitch
