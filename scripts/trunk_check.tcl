# Clock trunks of one level: their double-width, double-spacing rule, the
# routed widths, and electromigration at 1.25 times the clock's charge
# current (openroad; RUN is the level's sign-off run folder, CORNER typ by
# default, LIBS any further Liberty files such as a hardened block's view,
# REPORT a file for a short table of the segments' currents)
set run $::env(RUN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0
set segments {}

proc judge {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}

proc stop {text} {
    puts "FAIL  $text"
    puts "trunk_check: FAIL"
    exit 1
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Typical corner and supply by default, as for the workload's power
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
set corner_files {
    slow {1.08 sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {1.2 sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {1.32 sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    stop "unknown corner $corner"
}
lassign [dict get $corner_files $corner] volts cells memory_corner
set frequency [expr {1.0 / 7.142e-9}]
set scale 1.25
set bound [expr {0.7 * 0.6}]
set taper_um 3.0

# Layout, Liberty and parasitics
set database $run/layout/final.odb
set spef [glob -nocomplain $run/parasitics/$corner*.spef]
if {![file exists $database] || [llength $spef] != 1} {
    stop "needs $database and one $corner*.spef in $run/parasitics"
}
read_db $database
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach library [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*_$memory_corner.lib] {
    read_liberty $library
}
if {[info exists ::env(LIBS)]} {
    foreach library $::env(LIBS) {
        read_liberty $library
    }
}
read_spef [lindex $spef 0]

# DC limits of the technology LEF: mA per um of width, or per cut
set lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set text [read $lef]
close $lef
set limits {}
set layer ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
        dict set limits $layer $value
    }
}
if {![dict size $limits]} {
    stop "no DCCURRENTDENSITY in the technology LEF"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clock [$block findBTerm clk]
if {$clock eq "NULL"} {
    stop "[$block getName] has no clk pin"
}

# The clock input of the cell that drives a net: a buffer's A, a clock
# gate's CLK
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
            return [[$inst findITerm A] getNet]
        }
        if {[string match *lgcp* $cell]} {
            return [[$inst findITerm CLK] getNet]
        }
        stop "[$net getName] is driven by [$inst getName] ($cell), not a buffer or clock gate"
    }
    return ""
}

proc has_clock_pin {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
            return 1
        }
    }
    return 0
}

# Trunk nets. At the top, every net on the way from the clk pin to a
# hardened block's clk pin. In a block, the chain of single-load nets from
# its clk pin to the root of the tree.
set trunk {}
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        lappend blocks $inst
    }
}
foreach inst $blocks {
    set net [[$inst findITerm clk] getNet]
    for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
        dict set trunk [$net getName] $net
        if {[has_clock_pin $net]} break
        set net [driver_input $net]
    }
    if {$net eq "" || $net eq "NULL" || ![has_clock_pin $net]} {
        stop "no buffer path from the clk pin to [$inst getName]/clk"
    }
}
if {![llength $blocks]} {
    set net [$clock getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        dict set trunk [$net getName] $net
        set output ""
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} break
        set net [$output getNet]
    }
    if {![dict size $trunk]} {
        stop "the clk pin drives no single buffer, so the level has no trunk"
    }
}

# Nets with a rule of their own are judged too
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set trunk [$net getName] $net
    }
}
puts "[dict size $trunk] trunk nets in [$block getName]"

set scene [sta::cmd_scene]
dict for {name net} $trunk {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    set sta_net [sta::find_net $name]
    if {$sta_net eq ""} {
        judge 0 "$name: not in the timing netlist"
        continue
    }
    set farads [$sta_net capacitance $scene max]
    set milliamperes [expr {1e3 * $scale * $farads * $volts * $frequency}]
    puts [format "%s: %.1f fF, %.3f mA at 1.25 times, rule %s" $name [expr {$farads * 1e15}] $milliamperes \
        [expr {$rule eq "NULL" ? "none" : [$rule getName]}]]
    if {$wire eq "NULL"} {
        judge 0 "$name: not routed"
        continue
    }
    set annotated [expr {[$sta_net wire_capacitance $scene max] > 0.0}]
    if {!$annotated} {
        judge 0 "$name: no wire capacitance in [lindex $spef 0]"
    }

    # Widths and via cuts of the routed wire
    set narrowest {}
    set tapers 0
    set thin {}
    set cuts {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set count 0
                set cut ""
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "CUT"} {
                        incr count
                        set cut [[$box getTechLayer] getName]
                    }
                }
                if {![dict exists $cuts $cut] || $count < [dict get $cuts $cut]} {
                    dict set cuts $cut $count
                }
                continue
            }
            set layer [$shape getTechLayer]
            set width [um [expr {min([$shape getDX], [$shape getDY])}]]
            set length [um [expr {max([$shape getDX], [$shape getDY])}]]
            set default [um [$layer getWidth]]
            if {$width < 2 * $default - 1e-3} {
                if {$length <= $taper_um} {
                    incr tapers
                } else {
                    lappend thin "[$layer getName] $width um over $length um"
                }
            }
            set name_layer [$layer getName]
            if {![dict exists $narrowest $name_layer] || $width < [dict get $narrowest $name_layer]} {
                dict set narrowest $name_layer $width
            }
        }
    }

    # Rule on every layer that the wire uses
    foreach layer_name [dict keys $narrowest] {
        set layer [$tech findLayer $layer_name]
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule eq "NULL"} {
            judge 0 "$name: no rule of its own on $layer_name"
            continue
        }
        set width [um [$layer_rule getWidth]]
        set spacing [um [$layer_rule getSpacing]]
        judge [expr {$width >= 2 * [um [$layer getWidth]] - 1e-3 && $spacing >= 2 * [um [$layer getSpacing]] - 1e-3}] \
            [format "%s: rule on %s width %.3f spacing %.3f um, default %.3f and %.3f" $name $layer_name \
                $width $spacing [um [$layer getWidth]] [um [$layer getSpacing]]]
    }
    judge [expr {![llength $thin]}] "$name: routed at double width ([llength $thin] thin segments[expr {[llength $thin] ? ", first [lindex $thin 0]" : ""}], $tapers short tapers at pins)"

    # The whole net's current through its narrowest piece on each layer
    if {!$annotated} continue
    dict for {layer_name width} $narrowest {
        set limit [expr {$bound * [dict get $limits $layer_name] * $width}]
        lappend segments [format "%-40s %-10s %8.3f um  %7.3f mA  bound %7.3f mA  %5.1f%%" \
            $name $layer_name $width $milliamperes $limit [expr {100 * $milliamperes / $limit}]]
        judge [expr {$milliamperes <= $limit}] [format "%s: %s %.3f mA in %.3f um, bound %.3f mA (%.0f%%)" \
            $name $layer_name $milliamperes $width $limit [expr {100 * $milliamperes / $limit}]]
    }
    dict for {cut count} $cuts {
        set limit [expr {$bound * [dict get $limits $cut] * $count}]
        lappend segments [format "%-40s %-10s %6d cuts  %7.3f mA  bound %7.3f mA  %5.1f%%" \
            $name $cut $count $milliamperes $limit [expr {100 * $milliamperes / $limit}]]
        judge [expr {$milliamperes <= $limit}] [format "%s: %s %.3f mA in %d cuts, bound %.3f mA (%.0f%%)" \
            $name $cut $milliamperes $count $limit [expr {100 * $milliamperes / $limit}]]
    }
}
puts "trunk_check: [expr {$failures ? "FAIL" : "PASS"}]"

# Narrowest piece of each trunk net on each layer, and its fewest cuts
if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file "[$block getName]: clock trunk segments at 1.25 times the charge current of the $corner corner, [dict size $trunk] nets"
    foreach row $segments {
        puts $file $row
    }
    puts $file "trunk_check: [expr {$failures ? "FAIL" : "PASS"}]"
    close $file
}
exit [expr {$failures ? 1 : 0}]
