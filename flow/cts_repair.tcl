# Clock tree, second session: gated branches balanced against the main
# tree, then timing repair with propagated clocks
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/clock_tree.tcl

read_physical
read_db $build/5_1_cts_tree.odb
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Branches that start below the main tree's root, balanced by chains of
# buffers in front of them. The tree builder starts each gated net at its
# gate and each of the top's region trees at its root, so those registers
# are clocked far ahead of the main tree's. At the top, the main tree is
# first brought to the partitions' insertion delay (their clock pins are
# sinks with a latency of their own), then the region trees to the main
# tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
proc register_latency {iterm} {
    set vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
    set latency [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $latency clk slow]} {
        return ""
    }
    return [dict get $latency clk slow]
}
proc tree_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[tree_registers [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc latencies {iterms} {
    set found {}
    foreach iterm $iterms {
        set latency [register_latency $iterm]
        if {$latency ne ""} {
            lappend found $latency
        }
    }
    if {![llength $found]} {
        error "cts: no clock latency on [llength $iterms] registers"
    }
    return $found
}
proc mean_latency {iterms} {
    set found [latencies $iterms]
    return [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
}
# Midway between the earliest and the latest: skew is set by the extremes
proc midrange_latency {iterms} {
    set found [latencies $iterms]
    return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2.0}]
}
# A hardened block's clock pin with its own tree: the pin's latency plus
# the midrange of the insertion delay its slow view gives (minimum and
# maximum clock tree path, rising)
proc block_insertion {master} {
    set view $::env(BLOCKS)/$master/views/$master.slow.lib
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("clk"\) \{.*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early late]} {
        error "cts: no clock tree path on clk in $view"
    }
    return [expr {($early + $late) / 2.0 * 1e-9}]
}
proc block_latency {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [register_latency $iterm] + [block_insertion [[[$iterm getInst] getMaster] getName]]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

set stage_delay 0.0
set chain_count 0
proc delay_stages {clock_pin count} {
    global chain_count dbu
    lassign [$clock_pin getAvgXY] - x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [$clock_pin getNet]
        $clock_pin disconnect
        set output [trunk_buffer clk_gate_delay_$chain_count sg13g2_buf_2 \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
        $clock_pin connect $output
        incr chain_count
    }
}
# Buffers in front of a clock input until the sinks below it reach the
# target by the given measure. The first chain measures the stage delay.
proc chain_to {name clock_pin sinks target measure} {
    global stage_delay
    set deficit [expr {$target - [$measure $sinks]}]
    if {$stage_delay == 0.0} {
        if {$deficit < 0.0} {
            puts [format "cts: %s %.3f ns ahead of the target, no delay stages" $name [expr {-$deficit * 1e9}]]
            return
        }
        delay_stages $clock_pin 1
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set stage_delay [expr {$deficit - ($target - [$measure $sinks])}]
        if {$stage_delay <= 0.0} {
            error "cts: a delay stage in front of $name measured [expr {$stage_delay * 1e9}] ns"
        }
        set stages [expr {int(round($deficit / $stage_delay))}]
        delay_stages $clock_pin [expr {$stages - 1}]
    } else {
        set stages [expr {max(0, int(round($deficit / $stage_delay)))}]
        delay_stages $clock_pin $stages
    }
    puts [format "cts: %s %.3f ns behind, %d delay stages" $name [expr {$deficit * 1e9}] $stages]
    # Arrivals below new buffers count only once the parasitics are estimated again
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

sta::worst_slack_cmd max
set main_net [$block findNet clk_trunk_root_net]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst findITerm clk] ne "NULL"} {
        lappend blocks [$inst findITerm clk]
    }
}
if {[llength $blocks]} {
    set block_target [block_latency $blocks]
    set main_latency [midrange_latency [tree_registers $main_net]]
    puts [format "cts: hardened blocks at %.3f ns, the main tree's registers at %.3f ns (midrange)" \
        [expr {$block_target * 1e9}] [expr {$main_latency * 1e9}]]
    if {$block_target > $main_latency} {
        chain_to [$main_net getName] [[$block findInst clk_trunk_root] findITerm A] \
            [tree_registers $main_net] $block_target midrange_latency
    } else {
        foreach iterm $blocks {
            set feed [[[$iterm getNet] getFirstOutput] getInst]
            chain_to [[$iterm getInst] getName] [$feed findITerm A] [list $iterm] $main_latency block_latency
        }
    }
}
set target [mean_latency [tree_registers $main_net]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        chain_to [$inst getName] [$inst findITerm CLK] [tree_registers [[$inst findITerm GCLK] getNet]] $target mean_latency
    } elseif {[string match clk_region_* [$inst getName]]} {
        chain_to [$inst getName] [$inst findITerm A] [tree_registers [[$inst findITerm X] getNet]] $target mean_latency
    }
}
puts [format "cts: branches to %.3f ns, %.3f ns a stage, %d buffers" [expr {$target * 1e9}] [expr {$stage_delay * 1e9}] $chain_count]

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Timing repair with the built tree: setup, then hold at both corners
flow_slew_limit
repair_design
size_reset_tree
repair_timing -setup -setup_margin 0.0 -max_passes 10 -skip_pin_swap
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_clock_skew > $reports/5_cts.skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_cts.max.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/5_cts.min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts.electrical.txt
save_stage 5_cts
