# Read-data registers at their memory's pins.
#
# A memory's data outputs may drive 64 fF at most (the memory's Liberty),
# and its read path is the tightest of the memory. The timing-driven
# placer pulls each read-data register towards the logic it feeds, which
# left registers up to 420 um from their pins, on the far side of the
# memory, and the memory driving 0.5 pF (run 24). Here each register that
# is the only load of a data output is put in the rows just outside the
# memory's pin edge, as near its pin as the rows allow, and held there
# through global placement. The register's own output then carries the
# long wire, which repair can buffer.

proc read_register_rows {edge direction} {
    # Bottom of the first free row outside the halo, then outwards
    set row 3.78
    set halo 4.0
    if {$direction < 0} {
        set first [expr {int(floor(($edge - $halo) / $row)) - 1}]
    } else {
        set first [expr {int(ceil(($edge + $halo) / $row))}]
    }
    set rows {}
    for {set i 0} {$i < 6} {incr i} {
        lappend rows [expr {($first + $direction * $i) * $row}]
    }
    return $rows
}

proc place_read_registers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_x0 [ord::dbu_to_microns [$core xMin]]
    set core_x1 [ord::dbu_to_microns [$core xMax]]
    set held {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
            continue
        }
        set box [$macro getBBox]
        set macro_y0 [ord::dbu_to_microns [$box yMin]]
        set macro_y1 [ord::dbu_to_microns [$box yMax]]
        # Registers and the x of their pins, on the side the pins face
        set loads {}
        set side 0
        foreach iterm [$macro getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match {A_DOUT*} $pin]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set sinks {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $macro} {
                    lappend sinks $other
                }
            }
            if {[llength $sinks] != 1} {
                continue
            }
            set sink [lindex $sinks 0]
            set register [$sink getInst]
            if {[[$sink getMTerm] getName] ne "D" || [$register isFixed]} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            if {abs($pin_y - $macro_y0) < abs($pin_y - $macro_y1)} {
                set side -1
            } else {
                set side 1
            }
            lappend loads [list $pin_x $register]
        }
        if {![llength $loads]} {
            continue
        }
        if {$side < 0} {
            set rows [read_register_rows $macro_y0 -1]
        } else {
            set rows [read_register_rows $macro_y1 1]
        }
        # Greedy: each register, in pin order, takes the row where it lands
        # nearest its pin
        set cursor [lrepeat [llength $rows] $core_x0]
        foreach load [lsort -real -index 0 $loads] {
            lassign $load pin_x register
            set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
            set want [expr {max($core_x0, min($core_x1 - $width, $pin_x - $width / 2))}]
            set best -1
            set best_cost 1e9
            for {set r 0} {$r < [llength $rows]} {incr r} {
                set x [expr {max($want, [lindex $cursor $r])}]
                if {$x + $width > $core_x1} {
                    continue
                }
                set cost [expr {abs($x - $want) + 3.78 * $r}]
                if {$cost < $best_cost} {
                    set best $r
                    set best_cost $cost
                }
            }
            if {$best < 0} {
                continue
            }
            set x [expr {max($want, [lindex $cursor $best])}]
            set x [expr {ceil($x / 0.48) * 0.48}]
            lset cursor $best [expr {$x + $width}]
            set y [lindex $rows $best]
            $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $register setPlacementStatus FIRM
            lappend held $register
        }
        puts "read registers: [llength $loads] at [$macro getName]"
    }
    return $held
}

# After global placement the registers are legalized with the rest
proc release_read_registers {held} {
    foreach register $held {
        $register setPlacementStatus PLACED
    }
}
