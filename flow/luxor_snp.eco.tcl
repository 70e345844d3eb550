# Top, first ECO round: the top's own registers against the partitions'
# insertion delay on the extracted routes. The clock-tree stage balances
# them on the placement estimate, which read the top's tree 0.25 ns later
# than its routes did in run 59. The median of the top's registers and
# memories is set against the mean over the partitions of their clock
# pin's latency plus their registers' median latency from the pin, which
# the partition's view stage writes (views/snp_partition.slow.clock), by
# buffers in front of the partitions' own trunk buffers when the top is
# late, or in front of the main tree's root and each region root when the
# top is early. Medians, since the leaf balance that follows draws the
# top's registers towards theirs; top run 61 balanced the midrange against
# the view's clock tree paths, which read 0.17 ns under the partition's
# registers, and its top came out 0.2 to 0.3 ns early. Sourced by eco.tcl
# after the extraction (sets nothing else).
if {$stage ne "7_eco"} {
    return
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

# Latencies at the slow corner, in ns
proc top_latencies {} {
    set top {}
    set blocks {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match sg13g2_* $master]} {
            lappend top $arrival
        } else {
            lappend blocks [list [get_full_name $cell] [expr {$arrival + [top_block_insertion $master]}]]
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
        -buffer_name clk_balance_$index
    set rule [$db_net getNonDefaultRule]
    if {$rule ne "NULL"} {
        [$iterm getNet] setNonDefaultRule $rule
    }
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
set inserted 0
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
