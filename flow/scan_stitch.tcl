# Scan chains stitched by location. Flops are split by clock domain, each
# domain is walked in a serpentine over horizontal bands, and the walk is
# cut into that domain's chains. Flops of an unscanned domain keep their
# scan pins tied low.
source [file dirname [info script]]/$level.scan.tcl

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    dict lappend domains $source $inst
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

set scan_enable [port_net scan_en]
set order_report {}
dict for {source flops} $domains {
    if {$source in $unscanned} {
        # Tied low beside each flop
        foreach inst $flops {
            set name [$inst getName]_scan_tie
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
            lassign [$inst getLocation] x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm L_LO] connect $net
            connect_pin $inst SCE $net
            connect_pin $inst SCD $net
        }
        lappend order_report "$source: [llength $flops] flops left unscanned"
        continue
    }
    if {![dict exists $scan_chains $source]} {
        error "scan: [llength $flops] flops on clock '$source' have no chain"
    }
    set chains [dict get $scan_chains $source]

    # Serpentine walk over bands of the band height
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set walk {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend walk [lindex $entry 2]
    }

    set count [llength $chains]
    set total [llength $walk]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set chain [lrange $walk $first $last]

        # A chain must not end on a synchronizer's first stage: the last
        # other flop moves to the end
        set end [expr {[llength $chain] - 1}]
        for {set j $end} {$j >= 0} {incr j -1} {
            if {![string match $first_stage [[lindex $chain $j] getName]]} break
        }
        if {$j < 0} {
            error "scan: chain of synchronizer stages only on $source"
        }
        if {$j < $end} {
            set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
        }

        set index [lindex $chains $k]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            connect_pin $inst SCE $scan_enable
            connect_pin $inst SCD $previous
            set previous [[$inst findITerm Q] getNet]
        }
        set out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
        $out disconnect
        $out connect $previous
        lappend order_report "chain $index on $source: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
}

# Partition chains go straight from port to port
if {[info exists partition_chains]} {
    dict for {name base} $partition_chains {
        set inst [$block findInst $name]
        for {set k 0} {$k < 4} {incr k} {
            set index [expr {$base + $k}]
            set out [$block findBTerm "scan_out\[$index\]"]
            $out disconnect
            set net [odb::dbNet_create $block "${name}_scan_out_$k"]
            [$inst findITerm "scan_out\[$k\]"] connect $net
            $out connect $net
            lappend order_report "chain $index through $name"
        }
    }
}

# Tie cells left without a load go
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}

foreach line $order_report {
    puts "scan: $line"
}
