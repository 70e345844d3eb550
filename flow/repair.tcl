# Timing repair helpers shared by the placement, clock tree and ECO stages

# repair_timing can string dozens of rebuffer cells on a side path and then
# fail on it: every rebuffer cell that follows another one goes, and the
# repair runs again without buffering. Without names remove_buffers strips
# every buffer, so it runs only on a list.
proc remove_rebuffer_chains {{parasitics placement}} {
    set chained {}
    foreach inst [get_cells -quiet rebuffer*] {
        set name [get_full_name $inst]
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                if {[string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
                    lappend chained $name
                }
            }
        }
    }
    set chained [lsort -unique $chained]
    puts "repair: [llength $chained] chained rebuffer cells removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        estimate_parasitics -$parasitics
        repair_timing -setup -setup_margin 0.0 -max_passes 2 -skip_pin_swap -skip_buffering
    }
}

# The cell library allows 2.5 ns of slew, so repair_design left nets of
# 700 um and 0.4 pF on single-strength inverters (4 ns of delay once
# extracted, run 23). The flow repairs to a tighter slew; the constraints
# that sign-off reads are unchanged.
proc flow_slew_limit {} {
    set_max_transition 0.6 [current_design]
}

# Reset distribution. repair_design builds the reset trees from
# single-strength buffers, ten deep, and the partition then missed recovery
# by 0.64 ns at sign-off (run 35); the top's tree from its core reset
# synchronizer missed by as much at global route (run 41). Every buffer
# between a register's reset pin and the tree's root is set to eight-fold
# strength after each repair. Hold buffers keep their size.
proc size_reset_tree {} {
    set resized 0
    set seen [dict create]
    foreach pin [get_pins -quiet -hierarchical */RESET_B] {
        set net [get_nets -quiet -of_objects $pin]
        while {[llength $net]} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {![string match sg13g2_buf_* $master] || [string match hold* $name] || [dict exists $seen $name]} {
                break
            }
            dict set seen $name 1
            if {$master ni {sg13g2_buf_8 sg13g2_buf_16}} {
                replace_cell $cell sg13g2_buf_8
                incr resized
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    puts "repair: $resized reset buffers set to sg13g2_buf_8"
}

# Memory inputs. A memory pin's own slew limit (0.595 ns at the slow corner)
# lies under the flow's 0.6 ns, and extraction read 0.655 ns on a BIST
# address pin that the global-route estimate had under the limit (run 41).
# A pin over the given slew gets a buffer of its own beside the memory.
proc repair_memory_inputs {limit} {
    set block [ord::get_db_block]
    set inserted 0

    # Weak buffers from placement stay on memory nets, where the flow's own
    # extraction read a slew far under sign-off's: a sg13g2_buf_1 drove six
    # BIST data pins of a working memory at 0.627 ns against their 0.595 ns
    # (top run 54). Every buffer that drives a memory input gets strength 4.
    set sized 0
    foreach memory [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
                    replace_cell $cell sg13g2_buf_4
                    incr sized
                }
            }
        }
    }
    puts "repair: $sized buffers on memory inputs sized to sg13g2_buf_4"
    foreach memory [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        set box [[$block findInst [get_full_name $memory]] getBBox]
        foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
            set iterm [[$block findInst [get_full_name $memory]] findITerm [get_property $pin lib_pin_name]]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set slew 0.0
            foreach property {slew_max_rise slew_max_fall} {
                set slew [expr {max($slew, [get_property $pin $property])}]
            }
            if {$slew <= $limit} {
                continue
            }
            lassign [$iterm getAvgXY] - x y
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - [ord::microns_to_dbu 8.0]}]
            } else {
                set y [expr {[$box yMax] + [ord::microns_to_dbu 8.0]}]
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name memory_input_$inserted
            incr inserted
        }
    }
    puts "repair: $inserted memory inputs over [format %.3f $limit] ns buffered"
}

# Clock pins that a tree pin finally clocks: its net's loads, followed
# through buffers and through clock gates to the registers and memories
proc clock_sinks_below {pin} {
    set sinks {}
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $master]} {
            set next [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {$master eq "sg13g2_slgcp_1" && [get_property $load lib_pin_name] eq "CLK"} {
            set next [get_pins [get_full_name $cell]/GCLK]
        } else {
            lappend sinks $load
            continue
        }
        lappend sinks {*}[clock_sinks_below $next]
    }
    return $sinks
}

# Clock leaves balanced on the extracted routes. The placement estimate
# puts every leaf within 0.1 ns, but routed, the leaves in the basis channel
# came 0.4 ns after the median and others 0.3 ns before it (run 41), which
# cost the CMAC's first stage 0.3 to 0.5 ns of setup. Each leaf is judged
# by the mean latency of the registers and memories it finally clocks: a
# leaf later than the median by more than the margin is driven from its
# parent's input net, and one earlier by more than the margin gets a
# buffer in front. Judged by its own output, a leaf that feeds the
# partition's clock gates looked 0.1 ns early in each round, since the
# gates' delay chains lie below it, and three rounds left those 512
# registers 0.3 ns after the rest (partition run 56). The memories' own
# clock buffers count as leaves: at the top one came 0.8 ns after the BIST
# controller's leaf and its memory missed hold by 0.51 ns (run 47).
proc balance_clock_leaves {margin} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach leaf [concat [get_cells -quiet clkbuf_leaf_*] [get_cells -quiet clk_memory_*]] {
        set output [get_pins -of_objects $leaf -filter "direction == output"]
        set sum 0.0
        set count 0
        foreach sink [clock_sinks_below $output] {
            set arrival [get_property $sink arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival < 1e6} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$count} {
            lappend arrivals [list [get_full_name $leaf] [expr {$sum / $count}]]
        }
    }
    if {![llength $arrivals]} {
        error "eco: no clock leaf buffers found"
    }
    set sorted [lsort -real -index 1 $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    set raised 0
    set delayed 0
    # Memory buffers first, since raised leaves fill their parents' fanout
    set memories_first [concat [lsearch -all -inline -glob -index 0 $sorted clk_memory_*] \
        [lsearch -all -inline -not -glob -index 0 $sorted clk_memory_*]]
    foreach entry $memories_first {
        lassign $entry name arrival
        set input [get_pins $name/A]
        set net [get_nets -of_objects $input]
        if {$arrival > $median + $margin} {
            set parent [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            if {![string match clkbuf_* [get_full_name $parent]]} {
                continue
            }
            set upper_net [get_nets -of_objects [get_pins [get_full_name $parent]/A]]
            if {[llength [get_pins -of_objects $upper_net -filter "direction == input"]] >= 8} {
                continue
            }
            set iterm [[$block findInst $name] findITerm A]
            $iterm disconnect
            $iterm connect [$block findNet [get_full_name $upper_net]]
            incr raised
        } elseif {$arrival < $median - $margin} {
            lassign [[[$block findInst $name] findITerm A] getAvgXY] - x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $input \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkbuf_delay_$delayed
            incr delayed
        }
    }
    puts [format "eco: median register latency below a leaf %.3f ns, %d late leaves raised, %d early leaves delayed" \
        $median $raised $delayed]
}

# Clock pins over the slew the sign-off allows at the typical corner
# (150 ps). A leaf in the basis channel reached one register through a
# long branch at 158 to 168 ps (runs 41 and 43). Each register clock pin
# whose slow-corner slew is over the given limit gets a buffer of its own
# beside it, driven from its leaf net.
proc repair_clock_pin_slew {limit} {
    set block [ord::get_db_block]
    set inserted 0
    foreach pin [get_pins -quiet -of_objects [all_registers] -filter "is_clock == 1"] {
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set slew [expr {max($slew, [get_property $pin $property])}]
        }
        if {$slew <= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] - x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_pin_$inserted
        incr inserted
    }
    puts "eco: $inserted clock pins over [format %.3f $limit] ns buffered"
}
