# Power grid
source [file dirname [info script]]/setup.tcl

read_physical
read_db $build/2_floorplan.odb
read_constraints

# Supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file dirname [info script]]/$level.pdn.tcl

# Cells are not placed yet, so only the grid and the macros are checked.
# The result is also written beside the database for the floorplan check.
set grid_failures {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend grid_failures "$net: $message"
    }
}
set report [open $build/3_pdn.grid.txt w]
puts $report [expr {[llength $grid_failures] ? [join $grid_failures "\n"] : "clean"}]
close $report
if {[llength $grid_failures]} {
    error "power grid: $grid_failures"
}
save_stage 3_pdn
