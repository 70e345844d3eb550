# Trunk tapers on the routed top: a piece of a clock trunk net that the
# detailed router left at the layer's default width, longer than the 3 um
# taper at a pin that the trunk check allows, is widened to the net's own
# rule where no other shape comes within the rule's spacing of it.
#
# The router draws a net with a non-default rule at the default width near
# the pins that it reaches: within two Metal2 tracks of the cell's outline,
# by what top runs 63 to 83 show. Top runs 81 to 83 reached the output pin
# of clk_trunk_west from the north through a Via1 1.68 um above the cell's
# bottom edge, so that its Metal2 piece ran 3.14 um at 0.2 um before the
# trunk rule's 0.4 um began (run 63 had the same piece, and a 2.72 um one
# where the branch left southward). The nearest other Metal2 in run 83 lay
# 0.66 um from the widened piece, more than the rule's 0.42 um spacing.
#
# Each widened piece is written again as its own path with the rule's width
# and the router's end extension (half that width); every other path of the
# net is copied unchanged. The stage fails if a piece cannot be widened, so
# that the trunk check's miss is not left to the sign-off run to find.
source [file dirname [info script]]/setup.tcl

read_db $build/$::env(TAPER_SOURCE).odb
set block [ord::get_db_block]
set taper_um 3.0
set taper [expr {round($taper_um * [$block getDbUnitsPerMicron])}]

proc overlaps {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

# A wire as a list of paths: {layer rule points}, each point {x y ext}, ext
# empty when the router gave none, or a via, a patch rectangle or a pin. The
# router writes each segment as a path of its own, with no junctions; any
# other opcode stops the stage.
proc read_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set current {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            if {[llength $current]} {
                lappend paths $current
            }
            if {[$decoder getWireType] ne "ROUTED"} {
                error "trunk_taper: a path of type [$decoder getWireType]"
            }
            set current [list [$decoder getLayer] NULL {} {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            lset current 1 [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            set points [lindex $current 2]
            lappend points [list $x $y {}]
            lset current 2 $points
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y ext
            set points [lindex $current 2]
            lappend points [list $x $y $ext]
            lset current 2 $points
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set points [lindex $current 2]
            lappend points [list via [$decoder getTechVia]]
            lset current 2 $points
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set points [lindex $current 2]
            lappend points [list block_via [$decoder getVia]]
            lset current 2 $points
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set points [lindex $current 2]
            # getRect takes its results by reference, which the Tcl binding
            # cannot; the four deltas follow the patch's index in the raw data
            set id [$decoder getJunctionId]
            set deltas {}
            for {set k 0} {$k < 4} {incr k} {
                lappend deltas [$wire getData [expr {$id + $k}]]
            }
            lappend points [concat rect $deltas]
            lset current 2 $points
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set points [lindex $current 2]
            lappend points [list iterm [$decoder getITerm]]
            lset current 2 $points
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            set points [lindex $current 2]
            lappend points [list bterm [$decoder getBTerm]]
            lset current 2 $points
        } else {
            error "trunk_taper: wire opcode $op is not handled"
        }
    }
    if {[llength $current]} {
        lappend paths $current
    }
    return $paths
}

proc write_paths {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer rule points
        if {$rule eq "NULL"} {
            $encoder newPath $layer ROUTED
        } else {
            $encoder newPath $layer ROUTED $rule
        }
        foreach point $points {
            lassign $point x y ext
            if {$x eq "via"} {
                $encoder addTechVia $y
            } elseif {$x eq "block_via"} {
                $encoder addVia $y
            } elseif {$x eq "rect"} {
                $encoder addRect {*}[lrange $point 1 4]
            } elseif {$x eq "iterm"} {
                $encoder addITerm $y
            } elseif {$x eq "bterm"} {
                $encoder addBTerm $y
            } elseif {$ext eq ""} {
                $encoder addPoint $x $y
            } else {
                # The three-integer form is the one with an extension
                $encoder addPoint $x $y $ext
            }
        }
    }
    $encoder end
}

# Pieces to widen: a path of two points on one layer, with no rule, on a
# net whose rule has a width for that layer, longer than the taper
set candidates {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set index 0
    foreach path [read_paths [$net getWire]] {
        lassign $path layer path_rule points
        set layer_rule [$rule getLayerRule $layer]
        if {$path_rule eq "NULL" && $layer_rule ne "NULL" && [llength $points] == 2
            && [string is integer [lindex $points 0 0]] && [string is integer [lindex $points 1 0]]} {
            lassign [lindex $points 0] x0 y0
            lassign [lindex $points 1] x1 y1
            set half [expr {[$layer getWidth] / 2}]
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0) + 2 * $half}]
            if {$length > $taper} {
                set wide [expr {[$layer_rule getWidth] / 2}]
                set box [list [expr {min($x0, $x1) - $wide}] [expr {min($y0, $y1) - $wide}] \
                    [expr {max($x0, $x1) + $wide}] [expr {max($y0, $y1) + $wide}]]
                lappend candidates [list $net $index $layer $layer_rule $box $length]
            }
        }
        incr index
    }
}
puts "trunk_taper: [llength $candidates] single-width trunk pieces over $taper_um um"
if {![llength $candidates]} {
    save_stage 7_taper
    return
}

# Shapes of every other net, special wires and cell geometry on the same
# layers, against each widened piece with the rule's spacing
set conflicts {}
set shape_paths [odb::dbWirePathItr]
set shape_path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set boxes {}
    if {[$net getWire] ne "NULL"} {
        $shape_paths begin [$net getWire]
        while {[$shape_paths getNextPath $shape_path]} {
            while {[$shape_paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    # The via's outline on both of its metal layers
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        lappend boxes [list $via_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                } else {
                    lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    foreach candidate $candidates {
        lassign $candidate owner index layer layer_rule box
        if {$net eq $owner} {
            continue
        }
        foreach entry $boxes {
            if {[lindex $entry 0] eq $layer && [overlaps [lrange $entry 1 4] $box [$layer_rule getSpacing]]} {
                lappend conflicts "[$owner getName] near [$net getName] on [$layer getName]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set inst_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    foreach candidate $candidates {
        lassign $candidate owner index layer layer_rule box
        if {![overlaps $inst_box $box [$layer_rule getSpacing]]} {
            continue
        }
        set master [$inst getMaster]
        set on_layer 0
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                set on_layer 1
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq $layer} {
                        set on_layer 1
                    }
                }
            }
        }
        if {$on_layer} {
            lappend conflicts "[$owner getName] near cell [$inst getName] ([$master getName]) on [$layer getName]"
        }
    }
}
if {[llength $conflicts]} {
    foreach conflict $conflicts {
        puts "trunk_taper: $conflict"
    }
    error "trunk_taper: [llength $conflicts] shapes within the trunk rule's spacing of a piece to widen"
}

# Shapes of a wire as text, to compare the wire before and after
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set name "via [$via getName]"
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Each net's paths written again, the pieces widened
set by_net [dict create]
foreach candidate $candidates {
    lassign $candidate net index layer layer_rule box length
    dict lappend by_net [$net getName] [list $index $layer_rule $length]
}
dict for {name pieces} $by_net {
    set net [$block findNet $name]
    set paths [read_paths [$net getWire]]
    foreach entry $pieces {
        lassign $entry index layer_rule length
        set path [lindex $paths $index]
        set wide [expr {[$layer_rule getWidth] / 2}]
        set points {}
        foreach point [lindex $path 2] {
            lassign $point x y
            lappend points [list $x $y $wide]
        }
        lset paths $index [list [lindex $path 0] $layer_rule $points]
        puts [format "trunk_taper: %s, %s piece of %.2f um widened to %.2f um" $name \
            [[lindex $path 0] getName] [ord::dbu_to_microns $length] [ord::dbu_to_microns [$layer_rule getWidth]]]
    }
    set before [wire_shapes [$net getWire]]
    write_paths [$net getWire] $paths
    set after [wire_shapes [$net getWire]]
    # Every other shape must be unchanged, and each piece replaced by one
    # of the rule's width over the same centre line
    set removed {}
    set added {}
    foreach shape $before {
        if {$shape ni $after} {
            lappend removed $shape
        }
    }
    foreach shape $after {
        if {$shape ni $before} {
            lappend added $shape
        }
    }
    if {[llength $removed] != [llength $pieces] || [llength $added] != [llength $pieces]} {
        error "trunk_taper: $name rewritten with shapes removed {$removed} and added {$added}"
    }
    foreach old_shape $removed new_shape $added {
        lassign $old_shape layer x0 y0 x1 y1
        lassign $new_shape new_layer u0 v0 u1 v1
        set width [expr {min($u1 - $u0, $v1 - $v0)}]
        if {$new_layer ne $layer || $u0 > $x0 || $v0 > $y0 || $u1 < $x1 || $v1 < $y1
            || $width != 2 * [expr {min($x1 - $x0, $y1 - $y0)}]} {
            error "trunk_taper: $name piece $old_shape became $new_shape"
        }
        puts "trunk_taper: $name $layer piece $x0 $y0 $x1 $y1 now $u0 $v0 $u1 $v1"
    }
}

save_stage 7_taper
