# Libraries, corners and layers shared by every OpenROAD stage
set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories $kit/sg13g2_sram
set build $::env(BUILD)

# Corners: setup at slow, hold at slow and fast. A timing view is written
# with its own corner alone.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells memory_corner
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $memories/lib/${macro}_$memory_corner.lib
    }
    foreach block $::env(HARDENED) {
        read_liberty -corner $corner $::env(BLOCKS)/$block/views/$block.$corner.lib
    }
}

proc read_physical {} {
    global kit memories
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $::env(MACROS) {
        read_lef $memories/lef/$macro.lef
    }
    foreach block $::env(HARDENED) {
        read_lef $::env(BLOCKS)/$block/views/$block.lef
    }
}

# Wire parasitics for estimates before extraction, from the kit's flow
proc set_layer_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Routing tracks on the cell grid
proc make_layer_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Signal layers per level
proc set_signal_layers {} {
    set_routing_layers -signal Metal2-$::env(TOP_SIGNAL_LAYER) -clock Metal2-$::env(TOP_SIGNAL_LAYER)
}

# Global-route cells of 7.2 um. At the top their rows start on the south
# partitions' north edge: with the default origin that edge cut the cells
# of the partitions' pins in half, their room counted as zero, and the
# router ran 154 wires through the partitions' edge (run 39).
proc routing_grid_origin {} {
    set partition [[ord::get_db_block] findInst u_partition0]
    if {$partition eq "NULL"} {
        return {}
    }
    set edge [[$partition getBBox] yMax]
    set cell [ord::microns_to_dbu 7.2]
    return [list -grid_origin [list 0 [expr {$edge % $cell}]]]
}

# Functional constraints of this level
proc read_constraints {} {
    global level
    read_sdc constraints/$level.func.sdc
}

# Extracted parasitics for every corner of the session: the extractor
# annotates one corner only, which left the slow corner without wires
# (+0.85 ns on a routed partition), so its SPEF is read back for each. The
# slow corner is read with maximum and the fast one with minimum RC, as the
# sign-off times them ('signoff help timing': about 11% from nominal; its
# SPEF files state the capacitance unit as 1.12 and 0.88 pF): with the
# nominal extraction at every corner, the flow read partition run 56's
# worst flat path 0.3 ns better than the sign-off's slow SPEF did.
proc extract_all_corners {spef} {
    global corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $spef
    set unit_scale {slow 1.12 typ 1 fast 0.88}
    foreach corner $corners {
        set scale [dict get $unit_scale $corner]
        if {$scale == 1} {
            read_spef -corner $corner $spef
            continue
        }
        set scaled [file rootname $spef].$corner.spef
        set input [open $spef]
        set output [open $scaled w]
        set found 0
        while {[gets $input line] >= 0} {
            if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
                set line "*C_UNIT $scale PF"
                set found 1
            }
            puts $output $line
        }
        close $input
        close $output
        if {!$found} {
            error "extract: no '*C_UNIT 1 PF' line in $spef"
        }
        read_spef -corner $corner $scaled
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
