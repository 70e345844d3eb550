# Top, both ECO rounds: the top's clock groups against each other, then
# the top against the partitions' insertion delay, on the extracted
# routes. The groups are the main tree below clk_trunk_root and the region
# trees round the working memories. Each group's median register latency
# is brought up to the latest group's by buffers in front of its root. In
# top run 61 the region trees' feed (clk_trunk_regions_net) was routed
# round the memories at 0.35 pF in the route stage and at 0.19 pF once the
# first round had routed it again, so the regions went from 0.2 to 0.3 ns
# late to 0.1 to 0.2 ns early within that round. The second round
# therefore takes the step again on the first round's routes.
#
# The median of the top's registers and memories is then set against the
# mean over the partitions of their clock pin's latency plus their
# registers' median latency from the pin, which the partition's view
# stage writes (views/snp_partition.slow.clock), by buffers in front of
# the partitions' own trunk buffers when the top is late, or in front of
# every group root when the top is early. Medians, since the leaf balance
# that follows draws the top's registers towards theirs. Sourced by
# eco.tcl after the extraction, inside the router's incremental window.
#
# The first round also takes away the clock stage's keep-outs round the
# trunk buffers, so that its filler cells take their place, and puts the
# region trees' feed on full-strength loads (below).
if {$stage ni {7_eco 7_eco2}} {
    return
}

if {$stage eq "7_eco"} {
    set keepouts 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            odb::dbBlockage_destroy $blockage
            incr keepouts
        }
    }
    puts "eco: $keepouts trunk keep-outs removed"
    # The feed of the region trees is a trunk net that ends some 500 um
    # away on the first buffer of each region's delay chain. In top run 63
    # the antenna repair of the first round put three diodes on it beside
    # those sg13g2_buf_2 inputs (0.213 um2 of gate), and the router reached
    # one diode's pin through 3.56 um of single-width Metal2, more than the
    # 3 um that the trunk check allows. An sg13g2_buf_16 input has 1.451 um2
    # of gate, which takes the ratio of the feed's wire to its gates down
    # by a factor of 6.8. The group balance below measures the change.
    set strengthened 0
    foreach iterm [[$block findNet clk_trunk_regions_net] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$inst getMaster] getName] eq "sg13g2_buf_2"} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
            incr strengthened
        }
    }
    puts "eco: $strengthened loads of clk_trunk_regions_net now sg13g2_buf_16"
}

# A partition's registers' median clock latency from its clk pin, as its
# view stage measured it at the slow corner
proc top_block_insertion {master} {
    set view $::env(BLOCKS)/$master/views/$master.slow.clock
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp -line {^median ([0-9.]+)$} $text -> median]} {
        error "eco: no median in $view"
    }
    return $median
}

# The top's own registers and memories
proc top_own_sink {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {[string match RM_IHPSG13_* $master] || [string match sg13g2_* $master]}]
}

proc top_median {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Clock pins of each group, keyed by the root its stages go in front of
proc top_groups {} {
    set groups [dict create]
    set in_region [dict create]
    foreach root [get_cells -quiet clk_region_*] {
        set name [get_full_name $root]
        set sinks [clock_sinks_below [get_pins -of_objects $root -filter "direction == output"]]
        dict set groups $name $sinks
        foreach sink $sinks {
            dict set in_region [get_full_name $sink] 1
        }
    }
    set main {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
        if {[top_own_sink $pin] && ![dict exists $in_region [get_full_name $pin]]} {
            lappend main $pin
        }
    }
    dict set groups clk_trunk_root $main
    dict for {name sinks} $groups {
        if {![llength $sinks]} {
            error "eco: no registers below $name"
        }
    }
    return $groups
}

# Latencies at the slow corner, in ns
proc top_latencies {} {
    set top {}
    set blocks {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        set cell [get_cells -of_objects $pin]
        if {[top_own_sink $pin]} {
            lappend top $arrival
        } else {
            lappend blocks [list [get_full_name $cell] [expr {$arrival + [top_block_insertion [get_property $cell ref_name]]}]]
        }
    }
    if {![llength $top] || ![llength $blocks]} {
        error "eco: [llength $top] top registers and [llength $blocks] blocks on clk"
    }
    set sorted [lsort -real $top]
    set top_mid [lindex $sorted [expr {[llength $sorted] / 2}]]
    set sum 0.0
    foreach entry $blocks {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    return [list $top_mid [expr {$sum / [llength $blocks]}]]
}

# One buffer in front of a clock input; the new net carries the trunk rule
# when the net it splits does
proc top_delay_stage {pin_name index} {
    set block [ord::get_db_block]
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set db_net [$block findNet [get_full_name $net]]
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 4.0}]] \
        -buffer_name clk_balance_[string range $::stage 2 end]_$index
    set rule [$db_net getNonDefaultRule]
    if {$rule ne "NULL"} {
        [$iterm getNet] setNonDefaultRule $rule
    }
}

# Each early group one stage at a time, until it is within half of its
# last stage's delay of the latest group
set inserted 0
set groups [top_groups]
set medians [dict map {name sinks} $groups {top_median $sinks}]
set latest [tcl::mathfunc::max {*}[dict values $medians]]
dict for {name sinks} $groups {
    set offset [expr {[dict get $medians $name] - $latest}]
    set stages 0
    set step 0.0
    while {$stages < 8 && $offset < -0.05 && -$offset > $step / 2.0} {
        top_delay_stage $name/A $inserted
        incr inserted
        incr stages
        set next [expr {[top_median $sinks] - $latest}]
        set step [expr {$next - $offset}]
        if {$step <= 0.005} {
            error [format "eco: a balance stage in front of %s measured %.3f ns" $name $step]
        }
        set offset $next
    }
    puts [format "eco: group %s, %d registers at %.3f ns (median), %d stages, now %+.3f ns from the latest" \
        $name [llength $sinks] [dict get $medians $name] $stages $offset]
}

lassign [top_latencies] top_mid block_mid
set offset [expr {$top_mid - $block_mid}]
puts [format "eco: top registers at %.3f ns (median), partitions at %.3f ns, %+.3f ns" $top_mid $block_mid $offset]
if {$offset > 0} {
    set heads {}
    foreach inst [get_cells -quiet clk_trunk_u_*] {
        lappend heads [get_full_name $inst]/A
    }
} else {
    set heads [list clk_trunk_root/A]
    foreach inst [get_cells -quiet clk_region_*] {
        lappend heads [get_full_name $inst]/A
    }
}
# One stage at a time on every head, until the offset is within half of
# the last stage's delay. The first stage gains less than the others,
# since it also sharpens the slew at the head it is put in front of.
set stages 0
set step 0.0
while {$stages < 12 && abs($offset) > 0.05 && abs($offset) > $step / 2.0} {
    foreach head $heads {
        top_delay_stage $head $inserted
        incr inserted
    }
    incr stages
    lassign [top_latencies] top_mid block_mid
    set next [expr {$top_mid - $block_mid}]
    set step [expr {$offset > 0 ? $offset - $next : $next - $offset}]
    if {$step <= 0.005} {
        error [format "eco: a balance stage measured %.3f ns" $step]
    }
    set flipped [expr {($offset > 0) != ($next > 0)}]
    set offset $next
    if {$flipped} {
        break
    }
}
puts [format "eco: %d balance stages in front of %s; top %.3f ns, partitions %.3f ns, %+.3f ns" \
    $stages [join $heads {, }] $top_mid $block_mid $offset]
