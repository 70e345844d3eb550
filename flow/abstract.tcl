# Views of the hardened partition for the top: its LEF abstract, or its
# timing model at one corner. Each view is written in a session of its own.
source [file dirname [info script]]/setup.tcl

read_physical
read_db $build/$::env(SOURCE_STAGE).odb
set views $build/views
file mkdir $views

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef

    # The bloated obstruction reaches 0.63 um past the pin edge on every
    # layer, and the top's detailed router then found no access point for
    # the first signal pin of the abstract (DRT-0073 on scan_out[0], run
    # 31). Above Metal1 it is clipped to the outline, so the pins open onto
    # the top's routing. Metal1 keeps it, since the row rails reach 0.22 um
    # past the edge.
    set file [open $views/$level.lef]
    set lines [split [read $file] "\n"]
    close $file
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set clipped {}
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$in_obstruction && $layer ne "Metal1" \
                && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set x0 [expr {max($x0, 0.0)}]
            set y0 [expr {max($y0, 0.0)}]
            set x1 [expr {min($x1, $width)}]
            set y1 [expr {min($y1, $height)}]
            set line "${indent}RECT  $x0 $y0 $x1 $y1 ;"
        }
        lappend clipped $line
    }
    set file [open $views/$level.lef w]
    puts -nonewline $file [join $clipped "\n"]
    close $file
} else {
    # Without a driver on the clock port, which the view would otherwise
    # count into every arc
    set ::timing_view 1
    if {$::env(SOURCE_STAGE) ne "4_place"} {
        set ::clock_tree_built 1
    }
    read_constraints
    set_layer_parasitics
    # The extractor's parasitics reach the timer only through its SPEF:
    # annotated directly, they left the view without wires, and partition
    # run 43's slow view gave init_busy 2.39 ns from the clock where the
    # partition's own timing on sign-off's parasitics reads 3.35 ns (the
    # top's flat timing showed the difference as a 1.1 ns setup miss)
    if {$::env(SOURCE_STAGE) eq "final"} {
        extract_all_corners $build/abstract.$::env(VIEW).spef
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_$::env(VIEW) $views/$level.$::env(VIEW).lib

    # The registers' clock latency from the clk pin at this corner, for the
    # top's clock balance: the view's clock tree paths read partition run
    # 60's slow corner 0.17 ns under its registers' (1.61 to 2.13 ns against
    # 1.78 to 2.29 ns), which left the top's tree that much early
    set latencies {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            error "abstract: no clock arrival at [get_full_name $pin]"
        }
        lappend latencies $arrival
    }
    if {![llength $latencies]} {
        error "abstract: no register on clk"
    }
    set sorted [lsort -real $latencies]
    set file [open $views/$level.$::env(VIEW).clock w]
    puts $file "# $level: clock latency of the [llength $sorted] registers and memories from the clk pin, ns, $::env(VIEW) corner, late derate (flow/abstract.tcl)"
    puts $file [format "min %.4f" [lindex $sorted 0]]
    puts $file [format "median %.4f" [lindex $sorted [expr {[llength $sorted] / 2}]]]
    puts $file [format "max %.4f" [lindex $sorted end]]
    close $file
}
