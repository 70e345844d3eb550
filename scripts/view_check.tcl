# The top's hand-off LEF and Liberty read back on their own, with a wrapper
# that passes every port through, and port paths timed against the
# boundary constraints (openroad; HANDOFF, MODE and CORNER, RECORD the
# file for the run record, SOURCE the runs that the views come from,
# REFERENCE the log of the boundary constraints' session, whose slacks
# on the full netlist are compared)
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0
set lines {}

proc note {text} {
    global lines
    puts $text
    lappend lines $text
}

proc judge {ok text} {
    global failures
    note "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}

# Views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $handoff/luxor_snp.lef
read_liberty $handoff/luxor_snp.$mode.$corner.lib
# The kit's cells, for the drivers that the constraints name
set corner_cells {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
read_liberty $kit/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
set master [[ord::get_db] findMaster luxor_snp]
judge [expr {$master ne "NULL"}] "LEF abstract read, macro luxor_snp"
if {$master eq "NULL"} {
    exit 1
}
note [format "outline %.2f x %.2f um, %d pins" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
set cell [get_lib_cells */luxor_snp]
judge [expr {[llength $cell] == 1}] "Liberty model read, cell [get_name $cell] in [get_name [get_property $cell library]]"

# Pins of the LEF and ports of the Liberty agree, supplies aside
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {expr {[get_name $pin] in $supplies ? [continue] : [get_name $pin]}}]
set lib_bits {}
foreach pin $lib_pins {
    set bits [get_lib_pins -quiet [get_name $cell]/$pin\[*\]]
    if {[llength $bits]} {
        foreach bit $bits {
            lappend lib_bits [get_name $bit]
        }
    } else {
        lappend lib_bits $pin
    }
}
set lef_only [lmap pin $lef_pins {expr {$pin in $lib_bits ? [continue] : $pin}}]
set lib_only [lmap pin $lib_bits {expr {$pin in $lef_pins ? [continue] : $pin}}]
judge [expr {![llength $lef_only] && ![llength $lib_only]}] \
    "[llength $lef_pins] signal pins in both views ([llength $lef_only] in the LEF alone, [llength $lib_only] in the Liberty alone[expr {[llength $lef_only$lib_only] ? ": [lrange [concat $lef_only $lib_only] 0 3]" : ""}])"

# Wrapper with the block's ports, bus by bus
set widths {}
foreach pin $lef_pins {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus bit]} {
        dict set widths $bus [expr {[dict exists $widths $bus] ? max([dict get $widths $bus], $bit + 1) : $bit + 1}]
    } else {
        dict set widths $pin 0
    }
}
set ports {}
set declarations {}
set connections {}
dict for {name width} $widths {
    set direction [string tolower [[$master findMTerm [expr {$width ? "$name\[0\]" : $name}]] getIoType]]
    lappend ports $name
    lappend declarations "    $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    lappend connections "        .$name\($name\)"
}
set verilog $handoff/view_check.v
set file [open $verilog w]
puts $file "module view_check ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "    luxor_snp u_block (\n[join $connections ",\n"]\n    );"
puts $file "endmodule"
close $file
read_verilog $verilog
link_design view_check
judge 1 "wrapper linked: [llength [get_ports *]] ports through u_block"

# Register-to-port and port-to-register paths on the boundary constraints,
# beside the same paths on the full netlist
set reference {}
if {[info exists ::env(REFERENCE)]} {
    set file [open $::env(REFERENCE)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^handoff: full netlist (\S+) (max|min) slack (-?[0-9.]+)$} $line -> port side slack]} {
            dict set reference $port $side $slack
        }
    }
    close $file
}
read_sdc $handoff/luxor_snp.$mode.$corner.sdc
note [format "%-18s %-4s %12s %12s %10s" port path "model (ns)" "netlist (ns)" "model - netlist"]
foreach {port direction} {out_data[0] to ring_out_data[0] to tdo to in_data[0] from ring_in_data[0] from} {
    foreach side {max min} {
        set path [find_timing_paths -$direction [get_ports $port] -path_delay $side]
        if {[llength $path] != 1} {
            judge 0 "$port $side: no path"
            continue
        }
        set slack [get_property $path slack]
        if {[dict exists $reference $port $side]} {
            set full [dict get $reference $port $side]
            note [format "%-18s %-4s %12.3f %12.3f %10.3f" $port $side $slack $full [expr {$slack - $full}]]
        } else {
            judge [expr {![info exists ::env(REFERENCE)]}] [format "%-18s %-4s %12.3f %12s" $port $side $slack "none"]
        }
    }
}
report_checks -path_delay max -to [get_ports {out_data[0]}] -format full_clock_expanded
report_clock_latency -include_internal_latency

if {[info exists ::env(RECORD)]} {
    set file [open $::env(RECORD) w]
    puts $file "Generated by scripts/view_check.tcl (openroad, make handoff-view-check) from the hand-off views luxor_snp.lef and luxor_snp.$mode.$corner.lib"
    if {[info exists ::env(SOURCE)]} {
        puts $file "views of $::env(SOURCE), with the boundary constraints luxor_snp.$mode.$corner.sdc"
    }
    puts $file [join $lines "\n"]
    puts $file "view_check: [expr {$failures ? "FAIL" : "PASS"}]"
    close $file
}
puts "view_check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
