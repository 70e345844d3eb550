# Floorplan and scan targets of a placed or routed level (openroad, with LEVEL,
# DATABASE and TOP_SIGNAL_LAYER set by make)
set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $::env(HARDENED) {
    read_lef $::env(BLOCKS)/$block/views/$block.lef
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set failures 0
proc result {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc box {inst} {
    set b [$inst getBBox]
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# Targets of each level
if {$level eq "snp_partition"} {
    set utilization_range {0.48 0.58}
    set halo 4.0
    set basis_channel 130.0
} else {
    set utilization_range {0.40 0.70}
    set halo 4.0
}

# Routing layers and supply layer against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer
result [expr {$::env(TOP_SIGNAL_LAYER) eq $top_layer}] \
    "signal layers end at $::env(TOP_SIGNAL_LAYER), limit $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $supply_layer} {
                    incr high_pins
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0}] "pins: signals at or below $top_layer, supplies on $supply_layer ($high_pins misplaced)"

# Routed wires are read through the wire decoder, because this OpenROAD
# has no shape list on a wire. After a via the decoder's layer is the
# layer that the path leaves on, and a via's top layer is taken as well.
set high_wires 0
set high_nets {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} continue
        set levels [list [[$decoder getLayer] getRoutingLevel]]
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
        }
        if {[tcl::mathfunc::max {*}$levels] > $top_level} {
            incr high_wires
            dict set high_nets [$net getName] 1
        }
    }
}
$decoder -delete
set text "signal wires at or below $top_layer ($routed_nets nets routed, $high_wires wire elements above"
if {$high_wires} {
    append text " on [dict size $high_nets] nets, among them [lrange [dict keys $high_nets] 0 4]"
}
result [expr {$high_wires == 0}] "$text)"

# Power grid connectivity as the grid stage found it
set grid_report [file join [file dirname $::env(DATABASE)] 3_pdn.grid.txt]
set grid_result "missing"
if {[file exists $grid_report]} {
    set grid_result [string map {"\n" "; "} [string trim [read [open $grid_report]]]]
}
result [expr {$grid_result eq "clean"}] "power grid connected ($grid_result)"

# Utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "snp_partition"} {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    lassign $utilization_range low high
    result [expr {$utilization >= $low && $utilization <= $high}] \
        [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), target 53%%" \
            [expr {100 * $utilization}] $cell_area $macro_area]
}

# Keep-outs round every macro
set intruders 0
foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    foreach inst $cells {
        lassign [box $inst] a0 b0 a1 b1
        if {$a0 < $x1 + $halo && $a1 > $x0 - $halo && $b0 < $y1 + $halo && $b1 > $y0 - $halo} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "no cell within $halo um of a macro ($intruders found)"

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc pin_centre {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set b [$bpin getBBox]
    return [list [um [expr {([$b xMin] + [$b xMax]) / 2}]] [um [expr {([$b yMin] + [$b yMax]) / 2}]]]
}
proc pins_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}
proc span {pattern axis} {
    set values {}
    foreach name [pins_matching $pattern] {
        lappend values [lindex [pin_centre $name] $axis]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {$level eq "snp_partition"} {
    # Memories: first basis and inverse-correlation side by side, flush with
    # the north edge, pins down; second basis mirrored below the first
    lassign [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] basis_first basis_second
    set correlation [lindex [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] 0]
    lassign [box $basis_first] f0 g0 f1 g1
    lassign [box $correlation] c0 d0 c1 d1
    lassign [box $basis_second] s0 t0 s1 t1
    result [expr {[$basis_first getOrient] eq "R0" && abs($g1 - $height) < 0.01}] \
        "[$basis_first getName] R0, flush with the north edge"
    result [expr {[$correlation getOrient] eq "R0" && abs($d1 - $height) < 0.01 && $c0 >= $f1}] \
        "[$correlation getName] R0, flush with the north edge, east of the first basis memory"
    result [expr {[$basis_second getOrient] eq "MX" && abs($s0 - $f0) < 0.01 && $g0 - $t1 >= $basis_channel}] \
        [format "%s MX below the first, channel %.1f um (at least %.0f)" [$basis_second getName] [expr {$g0 - $t1}] $basis_channel]

    # Pins on the spine (south) edge, in their groups from west to east
    set off_edge 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[lindex [pin_centre [$bterm getName]] 1] > 2.0} {
            incr off_edge
        }
    }
    result [expr {$off_edge == 0}] "signal pins on the south edge ($off_edge elsewhere)"
    set input [span snap_in_* 0]
    set middle [span gs_* 0]
    set output [span snap_out_* 0]
    set clock [lindex [pin_centre clk] 0]
    result [expr {[lindex $input 1] < [lindex $middle 0] && [lindex $middle 1] < [lindex $output 0]}] \
        "snapshot input west ($input), Gram-Schmidt middle ($middle), output east ($output)"
    result [expr {abs($clock - $width / 2) < 5.0}] "clock pin at the centre ($clock um)"
} else {
    # Partitions: north row R0, south row MX, below and above the spine
    foreach name {u_partition1 u_partition3} {
        set inst [$block findInst $name]
        result [expr {[$inst getOrient] eq "R0" && [lindex [box $inst] 1] > $height / 2}] "$name R0 in the north row"
    }
    foreach name {u_partition0 u_partition2} {
        set inst [$block findInst $name]
        result [expr {[$inst getOrient] eq "MX" && [lindex [box $inst] 3] < $height / 2}] "$name MX in the south row"
    }
    lassign [box [$block findInst u_partition0]] - - west_edge spine_bottom
    lassign [box [$block findInst u_partition2]] east_edge - - -
    set spine_top [lindex [box [$block findInst u_partition1]] 1]
    result [expr {$east_edge - $west_edge <= 40.0}] \
        [format "channel between partitions %.2f um" [expr {$east_edge - $west_edge}]]
    # Working memories stacked at the spine's west end, pin rows facing
    lassign [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] stack_south stack_north
    lassign [box $stack_south] s0 t0 s1 t1
    lassign [box $stack_north] n0 u0 n1 u1
    result [expr {[$stack_south getOrient] eq "MX" && [$stack_north getOrient] eq "R0"
            && abs($s0 - $n0) < 0.01 && $t0 >= $spine_bottom && $u1 <= $spine_top
            && $s0 - 4.0 > 182.88 && $s1 + 4.0 < 1678.08}] \
        [format "%s MX (pins up) below %s R0 (pins down), with its keep-out clear of the snapshot pins (x 10 to 183 and from 1,678 um)" \
            [$stack_south getName] [$stack_north getName]]
    result [expr {$u0 - $t1 >= 80.0}] [format "channel between the working memories %.1f um (at least 80)" [expr {$u0 - $t1}]]

    # Cells only in the spine
    set outside 0
    foreach inst $cells {
        lassign [box $inst] a0 b0 a1 b1
        if {$b0 < $spine_bottom - 0.01 || $b1 > $spine_top + 0.01} {
            incr outside
        }
    }
    result [expr {$outside == 0}] "cells only in the spine, channels and edge strips plain ($outside outside)"
    set spine_area [expr {$width * ($spine_top - $spine_bottom)}]
    set spine_macros 0.0
    foreach memory [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] {
        lassign [box $memory] x0 y0 x1 y1
        set spine_macros [expr {$spine_macros + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set utilization [expr {($cell_area + $spine_macros) / $spine_area}]
    lassign $utilization_range low high
    result [expr {$utilization <= $high}] [format "spine utilization %.1f%% (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $high}]]

    # Pin sides
    set west [span in_* 0]
    set east [span out_* 0]
    result [expr {[lindex $west 1] <= 2.0 && [lindex $east 0] >= $width - 2.0}] "snapshot input on the west edge, output on the east edge"
    set south_ok 1
    foreach pattern {clk rst_n ring_* tck tms tdi tdo trst_n scan_* test_mode} {
        foreach name [pins_matching $pattern] {
            lassign [pin_centre $name] x y
            if {$y > 2.0 || $x < $west_edge || $x > $east_edge} {
                set south_ok 0
            }
        }
    }
    result $south_ok "clock, reset, ring, TAP and scan pins on the south edge in the centre channel"
}

# Scan chains, when stitched: each scan input reaches its scan output
# through flops of one clock, and no chain ends on a synchronizer's first
# stage
source flow/$level.scan.tcl
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set cell [[$gate getMaster] getName]
        if {[string match *lgcp* $cell]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
set chain_indices {}
dict for {clock indices} $scan_chains {
    foreach index $indices {
        dict set chain_indices $index $clock
    }
}
dict for {index clock} $chain_indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set reached 0
    while {$length < 100000} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *BTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set reached 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$reached || $next eq ""} break
        incr length
        dict set clocks [clock_of $next] 1
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$length == 0 && !$reached} {
        result 0 "chain $index is not stitched"
        continue
    }
    set ends_on_first_stage [expr {$last ne "" && [string match $first_stage [$last getName]]}]
    result [expr {$reached && [dict keys $clocks] eq [list $clock] && !$ends_on_first_stage}] \
        "chain $index: $length flops on [dict keys $clocks], reaches scan_out\[$index\]"
}
if {[info exists partition_chains]} {
    dict for {name base} $partition_chains {
        for {set k 0} {$k < 4} {incr k} {
            set index [expr {$base + $k}]
            set net [[[$block findInst $name] findITerm "scan_out\[$k\]"] getNet]
            set reached 0
            if {$net ne "NULL"} {
                foreach load [loads_through_buffers $net] {
                    if {[string match *BTerm* $load] && [$load getName] eq "scan_out\[$index\]"} {
                        set reached 1
                    }
                }
            }
            result $reached "chain $index: $name scan_out\[$k\] reaches scan_out\[$index\]"
        }
    }
}
set unscanned_in_chain 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[clock_of $inst] ni $unscanned} continue
    set tied 0
    foreach iterm [[[$inst findITerm SCE] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        incr unscanned_in_chain
    }
}
result [expr {$unscanned_in_chain == 0}] "no flop of [join $unscanned {, }] in a chain"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
