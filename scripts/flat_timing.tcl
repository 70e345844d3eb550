# Setup and hold of the flat design across the levels for one mode and
# corner (sta; MODE, CORNER, TOP_RUN, BLOCK_RUNS and WORK as in flat_design.tcl)
set check flat_timing
source scripts/flat_design.tcl

# Asynchronous reset pins are timed like data
sta::set_recovery_removal_checks_enabled 1

# Worst and total slack
set figures {}
foreach {side label} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "no $label path was timed in $mode at $corner ($worst)"
    }
    dict set figures $label [list $worst $total]
    puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $label $worst $total]
}

# Unconstrained endpoints
set unconstrained 0
foreach entry [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set message [lindex $entry 0]
    if {![regexp {unconstrained endpoint} $message]} {
        fail "check_timing gave an unexpected entry: $message"
    }
    set unconstrained [expr {[llength $entry] - 1}]
    foreach pin [lrange $entry 1 5] {
        puts "  unconstrained: $pin"
    }
}
puts "$mode $corner unconstrained endpoints: $unconstrained"

# Worst endpoints and paths for the log
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

set failures 0
foreach label {setup hold} {
    lassign [dict get $figures $label] worst total
    set ok [expr {$worst >= 0.0}]
    puts [format "%s  %s WNS %.3f ns, TNS %.3f ns (%s, %s)" [expr {$ok ? "pass" : "FAIL"}] $label $worst $total $mode $corner]
    incr failures [expr {!$ok}]
}
set ok [expr {$unconstrained == 0}]
puts "[expr {$ok ? "pass" : "FAIL"}]  $unconstrained unconstrained endpoints ($mode, $corner)"
incr failures [expr {!$ok}]
puts "$check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
