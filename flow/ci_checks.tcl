# Checks on a globally placed level: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
source [file dirname [info script]]/setup.tcl

read_physical
read_db $::env(DATABASE)
set failures {}

# Constraints, read again with their messages captured
utl::teeStringBegin
read_constraints
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA|ERROR STA} $line]} {
        lappend failures "constraint: $line"
    }
}

set_layer_parasitics
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unconstrained [utl::teeStringEnd]
foreach line [split $unconstrained "\n"] {
    if {[regexp {^Warning} $line]} {
        lappend failures "timing: $line"
    }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid,
# and apart from each other
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro: [$first getName] overlaps [$second getName]"
        }
    }
}

# Supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "ci-flow checks: [llength $failures] failures"
    exit 1
}
puts "ci-flow checks: clean"
