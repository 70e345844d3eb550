# Insertion delay from the top's clk pin to every flop and SRAM of the
# flat design (sta; CORNER, TOP_RUN, BLOCK_RUNS and WORK as in flat_design.tcl)
set check clock_report
set ::env(MODE) func
source scripts/flat_design.tcl

set limit_insertion 5.1
set limit_skew 0.7
set clock [get_clocks clk]
if {![llength $clock] || ![get_property $clock is_propagated]} {
    fail "clk is not a propagated clock"
}

# The active edge is taken as the rise at every sink, which holds only
# while no inverter sits in the tree. The tree builder's dummy loads are
# inverters that drive nothing, so they invert no sink.
set inverted {}
set dummy_loads 0
foreach inverter [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_inv*"] {
    set output [get_pins -of_objects $inverter -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr dummy_loads
        continue
    }
    foreach pin [get_pins -of_objects $inverter -filter "direction == input"] {
        if {"clk" in [lmap one [get_property $pin clocks] {get_name $one}]} {
            lappend inverted [get_full_name $inverter]
        }
    }
}
puts "clock tree: $dummy_loads inverters without loads (dummy loads) left out"
if {[llength $inverted]} {
    fail "[llength $inverted] inverters in the clock tree, first [lindex $inverted 0]"
}

# Latency of each sink, late and early, from the clk pin
set port [sta::get_port_pin [get_ports clk]]
set source_late [get_property $port arrival_max_rise]
set source_early [get_property $port arrival_min_rise]
set sinks [all_registers -clock clk -clock_pins]
set groups {}
set rows {}
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6 || $early < -1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    set late [expr {$late - $source_late}]
    set early [expr {$early - $source_early}]
    set name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    set kind [expr {[get_property [get_property $instance liberty_cell] is_memory] ? "SRAM" : "flop"}]
    set level top
    regexp {^([^/]+)/} $name -> level
    if {$level ni $block_copies} {
        set level top
    }
    dict lappend groups [list $level $kind] [list $late $early $name]
    lappend rows [list $late $early $name]
}

# Every SRAM is clocked by clk, so each must be among the sinks
set memories [llength [get_cells -hierarchical -quiet -filter "is_memory"]]
set clocked {}
dict for {key members} $groups {
    if {[lindex $key 1] eq "SRAM"} {
        foreach row $members {
            dict set clocked [file dirname [lindex $row 2]] 1
        }
    }
}
set memory_sinks [dict size $clocked]

# Figures by level and kind
puts [format "%-14s %-5s %6s %9s %9s %9s" level kind sinks "early ns" "late ns" "mean ns"]
foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    set lates [lmap row $members {lindex $row 0}]
    set earlies [lmap row $members {lindex $row 1}]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    puts [format "%-14s %-5s %6d %9.3f %9.3f %9.3f" {*}$key [llength $members] \
        [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $mean]
}

# Latest and earliest sinks
set by_late [lsort -real -decreasing -index 0 $rows]
set by_early [lsort -real -index 1 $rows]
puts "latest sinks:"
foreach row [lrange $by_late 0 4] {
    puts [format "  %7.3f  %s" [lindex $row 0] [lindex $row 2]]
}
puts "earliest sinks (early):"
foreach row [lrange $by_early 0 4] {
    puts [format "  %7.3f  %s" [lindex $row 1] [lindex $row 2]]
}

# Every sink to a file for the hand-off
set listing $work/clock_report.$corner.tsv
set channel [open $listing w]
puts $channel "late_ns\tearly_ns\tpin"
foreach row $by_late {
    puts $channel [format "%.4f\t%.4f\t%s" {*}$row]
}
close $channel
puts "every sink: $listing"

# The targets hold with OCV, so skew is the latest late arrival less the
# earliest early one. The spread at one derate is printed beside it.
set insertion [lindex $by_late 0 0]
set earliest [lindex $by_early 0 1]
set spread [expr {$insertion - [lindex $by_late end 0]}]
set skew [expr {$insertion - $earliest}]
set failures 0
proc judge {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}
judge [expr {$memory_sinks == $memories}] "$memory_sinks of $memories SRAMs among the [llength $sinks] sinks"
foreach level [concat top $block_copies] {
    set flops [expr {[dict exists $groups [list $level flop]] ? [llength [dict get $groups [list $level flop]]] : 0}]
    judge [expr {$flops > 0}] "$level: $flops flops among the sinks"
}
judge [expr {$insertion <= $limit_insertion}] [format "insertion delay %.3f ns at %s, at most %.1f" $insertion $corner $limit_insertion]
judge [expr {$skew <= $limit_skew}] [format "skew %.3f ns (latest late %.3f less earliest early %.3f; same-derate spread %.3f), at most %.1f" \
    $skew $insertion $earliest $spread $limit_skew]
puts "$check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
