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

# Gated branches. The tree builder starts each gated net at its gate, so
# those registers are clocked far ahead of the main tree's. A chain of
# buffers in front of each gate's clock pin brings them to the mean
# latency of the other registers.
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
proc mean_latency {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set latency [register_latency $iterm]
        if {$latency ne ""} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts: no clock latency on [llength $iterms] registers"
    }
    return [expr {$sum / $count}]
}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
if {[llength $gates]} {
    sta::worst_slack_cmd max
    set target [mean_latency [tree_registers [$block findNet clk_trunk_root_net]]]
    set stage_delay 0.0
    set chain_count 0
    foreach gate $gates {
        set registers [tree_registers [[$gate findITerm GCLK] getNet]]
        set deficit [expr {$target - [mean_latency $registers]}]
        # The first gate gets one stage, which measures the stage delay
        if {$stage_delay == 0.0} {
            set stages 1
        } else {
            set stages [expr {int(round($deficit / $stage_delay))}]
        }
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] - gate_x gate_y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net [$clock_pin getNet]
            $clock_pin disconnect
            set output [trunk_buffer clk_gate_delay_$chain_count sg13g2_buf_2 \
                [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $net]
            $clock_pin connect $output
            incr chain_count
        }
        if {$stage_delay == 0.0} {
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set stage_delay [expr {$deficit - ($target - [mean_latency $registers])}]
            set stages [expr {int(round($deficit / $stage_delay)) - 1}]
            for {set stage 0} {$stage < $stages} {incr stage} {
                set net [$clock_pin getNet]
                $clock_pin disconnect
                set output [trunk_buffer clk_gate_delay_$chain_count sg13g2_buf_2 \
                    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $net]
                $clock_pin connect $output
                incr chain_count
            }
        }
        puts [format "cts: %s %.3f ns behind, %d delay stages" [$gate getName] [expr {$deficit * 1e9}] $stages]
    }
    puts [format "cts: gated branches to %.3f ns, %.3f ns a stage, %d buffers" [expr {$target * 1e9}] [expr {$stage_delay * 1e9}] $chain_count]
}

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
