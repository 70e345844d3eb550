# Insertion delay and skew of clk, ring_clk and tck to every flop and SRAM
# of the flat design (sta; CORNER, TOP_RUN, BLOCK_RUNS and WORK as in flat_design.tcl)
set check clock_report
set ::env(MODE) func
source scripts/flat_design.tcl

set limit_insertion 5.1
set limit_skew 0.7
set judged_clock clk
set judged_corner slow
set clock_names {clk ring_clk tck}
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {![llength $clock] || ![get_property $clock is_propagated]} {
        fail "$name is not a propagated clock"
    }
}

set failures 0
proc judge {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}

# Inverters in the trees. The tree builder's dummy loads are inverters
# that drive nothing, so they invert no sink. The TAP launches tdo on the
# falling edge of tck through an inverter, so tck alone may carry one.
set inverted [dict create]
set dummy_loads 0
foreach inverter [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_inv*"] {
    set output [get_pins -of_objects $inverter -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr dummy_loads
        continue
    }
    foreach pin [get_pins -of_objects $inverter -filter "direction == input"] {
        foreach name [lmap one [get_property $pin clocks] {get_name $one}] {
            dict lappend inverted $name [get_full_name $inverter]
        }
    }
}
puts "clock trees: $dummy_loads inverters without loads (dummy loads) left out"
foreach name {clk ring_clk} {
    if {[dict exists $inverted $name]} {
        set found [dict get $inverted $name]
        fail "[llength $found] inverters in the $name tree, first [lindex $found 0]"
    }
}
if {[dict exists $inverted tck]} {
    puts "tck tree: inverters [join [dict get $inverted tck] {, }]"
}

# Each clock's tree, walked up from its sinks to its pin. A pin of the
# tree has exactly one fanin that carries the clock. Transitions are kept
# apart: a pin below an odd number of inverters is reached by the falling
# edge at the clock pin.
set figures [dict create]
foreach name $clock_names {
    set clock [get_clocks $name]
    set port [sta::get_port_pin [get_ports $name]]
    set source_arrival(late,0) [get_property $port arrival_max_rise]
    set source_arrival(late,1) [get_property $port arrival_max_fall]
    set source_arrival(early,0) [get_property $port arrival_min_rise]
    set source_arrival(early,1) [get_property $port arrival_min_fall]
    set sinks [all_registers -clock $name -clock_pins]
    if {![llength $sinks]} {
        fail "$name clocks no register"
    }

    array unset parent
    array unset inverts
    array unset children
    array unset is_sink
    array unset parity
    set parent($port) {}
    set inverts($port) 0
    foreach sink $sinks {
        set is_sink($sink) 1
        set vertex [lindex [$sink vertices] 0]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q" && [[lindex [$edge timing_arcs] 0] from_edge_name] ne "rise"} {
                fail "[get_full_name $sink] is not clocked on the rising edge"
            }
        }
        $edges finish

        set pin $sink
        while {![info exists parent($pin)]} {
            set vertex [lindex [$pin vertices] 0]
            set fanins {}
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational} || [$edge is_disabled_constant] || [$edge is_disabled_constraint]} {
                    continue
                }
                if {$clock in [get_property [$edge from_pin] clocks]} {
                    lappend fanins [$edge from_pin] [$edge sense]
                }
            }
            $edges finish
            if {[llength $fanins] != 2} {
                fail "$name reaches [get_full_name $pin] through [expr {[llength $fanins] / 2}] fanins, not one"
            }
            lassign $fanins from sense
            if {$sense ni {positive_unate negative_unate}} {
                fail "$name passes [get_full_name $from] to [get_full_name $pin] as $sense"
            }
            set parent($pin) $from
            set inverts($pin) [expr {$sense eq "negative_unate"}]
            lappend children($from) $pin
            set pin $from
        }
    }

    # Tree pins from the clock pin down, each with its parity of inversions
    set order [list $port]
    set parity($port) 0
    for {set i 0} {$i < [llength $order]} {incr i} {
        set pin [lindex $order $i]
        if {[info exists children($pin)]} {
            foreach child $children($pin) {
                set parity($child) [expr {$parity($pin) ^ $inverts($child)}]
                lappend order $child
            }
        }
    }
    if {[llength $order] != [array size parent]} {
        fail "$name tree: [array size parent] pins walked, [llength $order] reached from the clock pin"
    }

    # Latency of either transition at each pin, from the clock pin's edge
    # that causes it. Arrivals carry the edge time, so the fall of tck
    # arrives 50 ns after its rise.
    array unset latency
    foreach pin $order {
        foreach transition {0 1} property {rise fall} {
            set edge [expr {$transition ^ $parity($pin)}]
            set late [get_property $pin arrival_max_$property]
            set early [get_property $pin arrival_min_$property]
            if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6 || $early < -1e6} {
                fail "no $name arrival at [get_full_name $pin]"
            }
            set latency(late,$transition,$pin) [expr {$late - $source_arrival(late,$edge)}]
            set latency(early,$transition,$pin) [expr {$early - $source_arrival(early,$edge)}]
        }
    }

    # Skew as timing sees it: the late latency of one sink less the early
    # latency of another, less the late-early difference at the deepest pin
    # the two paths share. Each pin keeps the latest late and earliest
    # early sink below it per transition, and a pair's shared pin is where
    # their branches meet. Two sinks reached by different transitions are
    # credited the smaller difference, as sta does by default.
    array unset latest
    array unset earliest
    set skew 0.0
    set sink0 [lindex $sinks 0]
    set setting [list $sink0 $sink0 $sink0 0.0]
    foreach pin [lreverse $order] {
        if {[info exists is_sink($pin)]} {
            set latest(0,$pin) [list $latency(late,0,$pin) $pin]
            set earliest(0,$pin) [list $latency(early,0,$pin) $pin]
            continue
        }
        if {![info exists children($pin)]} {
            continue
        }
        set credit(0) [expr {$latency(late,0,$pin) - $latency(early,0,$pin)}]
        set credit(1) [expr {$latency(late,1,$pin) - $latency(early,1,$pin)}]
        set credit(mixed) [expr {min($credit(0), $credit(1))}]
        foreach combination {{0 0} {1 1} {0 1} {1 0}} {
            lassign $combination late_transition early_transition
            set shared [expr {$late_transition == $early_transition ? $credit($late_transition) : $credit(mixed)}]
            set best_late {}
            set best_early {}
            foreach child $children($pin) {
                set flip $inverts($child)
                set late_key [expr {$late_transition ^ $flip}],$child
                set early_key [expr {$early_transition ^ $flip}],$child
                if {[info exists latest($late_key)] && [llength $best_early]} {
                    set value [expr {[lindex $latest($late_key) 0] - [lindex $best_early 0] - $shared}]
                    if {$value > $skew} {
                        set skew $value
                        set setting [list [lindex $latest($late_key) 1] [lindex $best_early 1] $pin $shared]
                    }
                }
                if {[info exists earliest($early_key)] && [llength $best_late]} {
                    set value [expr {[lindex $best_late 0] - [lindex $earliest($early_key) 0] - $shared}]
                    if {$value > $skew} {
                        set skew $value
                        set setting [list [lindex $best_late 1] [lindex $earliest($early_key) 1] $pin $shared]
                    }
                }
                if {[info exists latest($late_key)] && (![llength $best_late] || [lindex $latest($late_key) 0] > [lindex $best_late 0])} {
                    set best_late $latest($late_key)
                }
                if {[info exists earliest($early_key)] && (![llength $best_early] || [lindex $earliest($early_key) 0] < [lindex $best_early 0])} {
                    set best_early $earliest($early_key)
                }
            }
        }
        foreach transition {0 1} {
            foreach child $children($pin) {
                set key [expr {$transition ^ $inverts($child)}],$child
                if {[info exists latest($key)] && (![info exists latest($transition,$pin)] || [lindex $latest($key) 0] > [lindex $latest($transition,$pin) 0])} {
                    set latest($transition,$pin) $latest($key)
                }
                if {[info exists earliest($key)] && (![info exists earliest($transition,$pin)] || [lindex $earliest($key) 0] < [lindex $earliest($transition,$pin) 0])} {
                    set earliest($transition,$pin) $earliest($key)
                }
            }
        }
    }

    # The setting pair once more, from its two paths
    lassign $setting late_sink early_sink shared_pin shared
    set path {}
    for {set pin $late_sink} {$pin ne ""} {set pin $parent($pin)} {
        dict set path $pin 1
    }
    set pin $early_sink
    while {![dict exists $path $pin]} {
        set pin $parent($pin)
    }
    if {$pin ne $shared_pin} {
        fail "$name skew: the shared pin of the setting pair is [get_full_name $pin], not [get_full_name $shared_pin]"
    }

    # Figures of each sink, by level and kind
    set groups {}
    set rows {}
    foreach sink $sinks {
        set late $latency(late,0,$sink)
        set early $latency(early,0,$sink)
        set sink_name [get_full_name $sink]
        set instance [get_cells -of_objects $sink]
        set kind [expr {[get_property [get_property $instance liberty_cell] is_memory] ? "SRAM" : "flop"}]
        set level top
        regexp {^([^/]+)/} $sink_name -> level
        if {$level ni $block_copies} {
            set level top
        }
        dict lappend groups [list $level $kind] [list $late $early $sink_name]
        lappend rows [list $late $early $sink_name $parity($sink)]
    }
    set falling [llength [lsearch -all -exact -index 3 $rows 1]]
    dict set figures $name [dict create sinks $sinks groups $groups rows $rows skew $skew \
        setting [list [get_full_name $late_sink] [get_full_name $early_sink] [get_full_name $shared_pin] $shared] \
        tree [llength $order] falling $falling]
}

# Latencies with the derates taken out, for the spread at one derate
unset_timing_derate
foreach name $clock_names {
    set port [sta::get_port_pin [get_ports $name]]
    set source_arrival(0) [get_property $port arrival_max_rise]
    set source_arrival(1) [get_property $port arrival_max_fall]
    set nominal {}
    foreach sink [dict get $figures $name sinks] row [dict get $figures $name rows] {
        lappend nominal [list [expr {[get_property $sink arrival_max_rise] - $source_arrival([lindex $row 3])}] [lindex $row 2]]
    }
    dict set figures $name nominal [lsort -real -index 0 $nominal]
}

# Report of each clock
set listing $work/clock_report.$corner.tsv
set channel [open $listing w]
puts $channel "clock\tlate_ns\tearly_ns\tnominal_ns\tpin"
foreach name $clock_names {
    dict with figures $name {}
    puts ""
    puts "$name at $corner: [llength $sinks] sinks, [expr {$tree - [llength $sinks]}] further pins in the tree, sinks on the falling edge: $falling"
    if {$falling} {
        puts "  first on the falling edge: [lindex [lsearch -inline -exact -index 3 $rows 1] 2]"
    }
    puts [format "%-14s %-5s %6s %9s %9s %9s" level kind sinks "early ns" "late ns" "mean ns"]
    foreach key [lsort [dict keys $groups]] {
        set members [dict get $groups $key]
        set lates [lmap row $members {lindex $row 0}]
        set earlies [lmap row $members {lindex $row 1}]
        set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
        puts [format "%-14s %-5s %6d %9.3f %9.3f %9.3f" {*}$key [llength $members] \
            [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $mean]
    }

    set by_late [lsort -real -decreasing -index 0 $rows]
    set by_early [lsort -real -index 1 $rows]
    puts "latest sinks (late):"
    foreach row [lrange $by_late 0 4] {
        puts [format "  %7.3f  %s" [lindex $row 0] [lindex $row 2]]
    }
    puts "earliest sinks (early):"
    foreach row [lrange $by_early 0 4] {
        puts [format "  %7.3f  %s" [lindex $row 1] [lindex $row 2]]
    }

    lassign $setting late_name early_name shared_name shared
    set late_row [lsearch -inline -exact -index 2 $rows $late_name]
    set early_row [lsearch -inline -exact -index 2 $rows $early_name]
    puts [format "skew %.3f ns: late %.3f at %s, early %.3f at %s, shared to %s (%.3f ns credited)" \
        $skew [lindex $late_row 0] $late_name [lindex $early_row 1] $early_name $shared_name $shared]
    set spread [expr {[lindex $nominal end 0] - [lindex $nominal 0 0]}]
    puts [format "at one derate (none) %.3f ns: %.3f at %s, %.3f at %s" \
        $spread [lindex $nominal end 0] [lindex $nominal end 1] [lindex $nominal 0 0] [lindex $nominal 0 1]]
    dict set figures $name spread $spread
    dict set figures $name insertion [lindex $by_late 0 0]

    set nominal_of [dict create]
    foreach row $nominal {
        dict set nominal_of [lindex $row 1] [lindex $row 0]
    }
    foreach row $by_late {
        puts $channel [format "%s\t%.4f\t%.4f\t%.4f\t%s" $name [lindex $row 0] [lindex $row 1] [dict get $nominal_of [lindex $row 2]] [lindex $row 2]]
    }
}
close $channel
puts ""
puts "every sink: $listing"

# Every SRAM is clocked by clk, so each must be among its sinks
set memories [llength [get_cells -hierarchical -quiet -filter "is_memory"]]
set clocked {}
dict for {key members} [dict get $figures clk groups] {
    if {[lindex $key 1] eq "SRAM"} {
        foreach row $members {
            dict set clocked [file dirname [lindex $row 2]] 1
        }
    }
}
set memory_sinks [dict size $clocked]
judge [expr {$memory_sinks == $memories}] "$memory_sinks of $memories SRAMs among the [llength [dict get $figures clk sinks]] sinks of clk"
foreach level [concat top $block_copies] {
    set key [list $level flop]
    set flops [expr {[dict exists $figures clk groups $key] ? [llength [dict get $figures clk groups $key]] : 0}]
    judge [expr {$flops > 0}] "$level: $flops flops among the sinks of clk"
}

# The limits hold for clk at the slow corner. The other clocks and
# corners are reported for the hand-off.
foreach name $clock_names {
    dict with figures $name {}
    set insertion_text [format "%s insertion delay %.3f ns at %s" $name $insertion $corner]
    set skew_text [format "%s skew %.3f ns at %s (%.3f ns at one derate)" $name $skew $corner $spread]
    if {$name eq $judged_clock && $corner eq $judged_corner} {
        judge [expr {$insertion <= $limit_insertion}] "$insertion_text, at most $limit_insertion"
        judge [expr {$skew <= $limit_skew}] "$skew_text, at most $limit_skew"
    } else {
        puts "info  $insertion_text"
        puts "info  $skew_text"
    }
}
if {$corner ne $judged_corner} {
    puts "limits: judged on $judged_clock at the $judged_corner corner, so the figures at $corner are reported only"
}
puts "$check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
