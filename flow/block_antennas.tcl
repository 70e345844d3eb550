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
