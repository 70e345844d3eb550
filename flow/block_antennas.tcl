# Antenna diodes at the edges of hardened blocks.
#
# The partition's abstract carries no antenna areas, so the antenna check
# of this level sees neither the gates inside the block behind its inputs
# nor the block's drivers behind its outputs. A diode goes beside each
# block input pin (for the gates inside) and beside each gate of this
# level that a block output drives (whose only diffusion would otherwise
# be reached through the block's upper metal). Run before global routing;
# detailed placement then legalizes the diodes.

proc place_block_antennas {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "block antennas: no sg13g2_antennanp"
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set sites {}
            if {[$iterm isInputSignal]} {
                # Beside the block's pin, outside the block
                set box [$iterm getBBox]
                lappend sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load getInst] eq $inst || ![$load isInputSignal]} {
                        continue
                    }
                    if {[[$load getInst] getMaster] eq $master} {
                        continue
                    }
                    lassign [$load getAvgXY] - x y
                    lappend sites [list $x $y]
                }
            }
            foreach site $sites {
                lassign $site x y
                set name "block_antenna_$count"
                set diode [odb::dbInst_create $block $master $name]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr count
            }
        }
    }
    puts "block antennas: $count diodes"
    return $count
}

# Antenna diodes at the memories' inputs.
#
# A memory's LEF gives each input its gate area and the pin's own Metal2
# piece, but not the memory's wire from the pin to its gates, which takes
# up to 41% of the antenna limit. check_antennas therefore passes routes
# into a memory input that the layout's rule checks, summed over the
# layers with the memory's own metal, find over the limit. A diode goes
# in the row just outside the halo in front of each input pin, clock and
# constant inputs too; detailed placement then legalizes the diodes into
# the free sites nearest the pins. Run in a stage whose routes are all
# made again after it (flow/antenna.tcl).

proc place_memory_antennas {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "memory antennas: no sg13g2_antennanp"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [ord::microns_to_dbu 4.0]
    set count 0
    set memories 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        incr memories
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
                continue
            }
            if {[$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            # The macro edge nearest the pin, and a site outside the halo
            # in front of it
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edges [list \
                [list [expr {$y - [$macro yMin]}] [expr {$x - $width / 2}] [expr {[$macro yMin] - $halo - $height}]] \
                [list [expr {[$macro yMax] - $y}] [expr {$x - $width / 2}] [expr {[$macro yMax] + $halo}]] \
                [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $halo - $width}] [expr {$y - $height / 2}]] \
                [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $halo}] [expr {$y - $height / 2}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] - dx dy
            set diode [odb::dbInst_create $block $master "memory_antenna_$count"]
            $diode setLocation $dx $dy
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
        }
    }
    if {$memories == 0} {
        error "memory antennas: no memory macro in the design"
    }
    puts "memory antennas: $count diodes at the inputs of $memories memories"
    return $count
}
