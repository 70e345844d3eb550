# Scan chains of a level, traced from its database for the flush simulation
# (openroad, with LEVEL, DATABASE, OUTDIR and, at the top, PARTITION_CHAINS)
set level $::env(LEVEL)
set outdir $::env(OUTDIR)
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "scan_chains: $::env(DATABASE) holds [$block getName], not $level"
}

# Physical-only cells, left out of the netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set type [$master getType]
        if {$signals == 0 || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical_only [$master getName]
        }
    }
}

# Chains of the partition, as traced in its own run
set partition ""
set partition_chains {}
set partition_inputs {}
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
    set file [open $::env(PARTITION_CHAINS)]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "block"} {
            set partition [lindex $line 1]
        } elseif {[lindex $line 0] eq "inputs"} {
            set partition_inputs [lrange $line 1 end]
        } elseif {[lindex $line 0] eq "chain"} {
            lassign $line - index clocks length parity last
            dict set partition_chains $index [list $clocks $length $parity $last]
        }
    }
    close $file
}

proc cell_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {cell} {
    return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]}]
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_of_net {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set cell [cell_of $driver]
        if {[string match *lgcp* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $cell] || [string match sg13g2_inv_* $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "none"
        }
    }
    return "none"
}

proc clock_of {inst} {
    return [clock_of_net [[$inst findITerm CLK] getNet]]
}

# Scan loads of a net: scan data pins, partition scan inputs and scan
# output ports, seen through buffers and inverters
proc scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [cell_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $cell] || [string match sg13g2_inv_* $cell]} {
            set flip [string match sg13g2_inv_* $cell]
            foreach output [output_iterms $inst] {
                lappend found {*}[scan_loads [$output getNet] [expr {$parity ^ $flip}]]
            }
        } elseif {$pin eq "SCD"} {
            lappend found [list flop $inst $parity]
        } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
            lappend found [list block $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $parity]
        }
    }
    return $found
}

proc bit_index {name} {
    regexp {\[([0-9]+)\]$} $name - index
    return $index
}

# Scan flops of this level by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    dict lappend flops_by_clock [clock_of $inst] $inst
}

# Walk every chain from its scan input
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        lappend chain_ports [bit_index [$bterm getName]]
    }
}
set chain_ports [lsort -integer $chain_ports]

set on_chain {}
set partition_visits {}
set chains {}
foreach index $chain_ports {
    set length 0
    set own 0
    set clocks {}
    set last ""
    set route {}
    set status ok
    set parity 0
    set sources [list [list [[$block findBTerm "scan_in\[$index\]"] getNet] 0]]
    while {1} {
        set loads {}
        foreach source $sources {
            lassign $source net parity
            if {$net ne "NULL"} {
                lappend loads {*}[scan_loads $net $parity]
            }
        }
        if {[llength $loads] != 1} {
            set after [expr {$last eq "" ? "scan_in\[$index\]" : $last}]
            set status [expr {[llength $loads] ? "branches to [llength $loads] loads after $after" : "ends after $after"}]
            break
        }
        lassign [lindex $loads 0] kind object parity
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                set status "reaches [$object getName]"
            }
            break
        }
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$object getName]]} {
                set status "meets [$object getName] a second time"
                break
            }
            dict set on_chain [$object getName] $index
            incr length
            incr own
            dict set clocks [clock_of $object] 1
            set last [$object getName]
            set sources {}
            foreach output [output_iterms $object] {
                set flip [expr {[[$output getMTerm] getName] eq "Q_N"}]
                lappend sources [list [$output getNet] [expr {$parity ^ $flip}]]
            }
            continue
        }

        # Through a partition chain
        set inst [$object getInst]
        set k [bit_index [[$object getMTerm] getName]]
        set key "[$inst getName] $k"
        if {[cell_of $inst] ne $partition || ![dict exists $partition_chains $k]} {
            set status "enters [$inst getName]/scan_in\[$k\] without its chain table"
            break
        }
        if {[dict exists $partition_visits $key]} {
            set status "enters [$inst getName] chain $k a second time"
            break
        }
        dict set partition_visits $key $index
        lassign [dict get $partition_chains $k] inner_clocks inner_length inner_parity inner_last
        if {$inner_length == 0} {
            set status "enters [$inst getName] chain $k, which is broken"
            break
        }
        incr length $inner_length
        foreach port [split $inner_clocks ,] {
            set iterm [$inst findITerm $port]
            dict set clocks [expr {$iterm eq "NULL" ? "none" : [clock_of_net [$iterm getNet]]}] 1
        }
        set last "[$inst getName].$inner_last"
        lappend route "[$inst getName] chain $k"
        set sources [list [list [[$inst findITerm "scan_out\[$k\]"] getNet] [expr {$parity ^ $inner_parity}]]]
    }
    set clock_list [join [lsort [dict keys $clocks]] ,]
    if {$clock_list eq ""} {
        set clock_list none
    }
    dict set chains $index [list $clock_list $length $parity $last $own $route $status]
}

# Chain table for the top's run and the testbench
set clock_numbers {}
foreach index $chain_ports {
    set clock [lindex [dict get $chains $index] 0]
    if {![dict exists $clock_numbers $clock]} {
        dict set clock_numbers $clock [dict size $clock_numbers]
    }
}
set file [open $outdir/$level.chains w]
puts $file "block $level"
set table [open $outdir/$level.shift w]
dict for {index chain} $chains {
    lassign $chain clock_list length parity last own route status

    # A broken chain goes on with no length, so that it fails in the testbench
    set shifted [expr {$status eq "ok" ? $length : 0}]
    puts $file [list chain $index $clock_list $shifted $parity [expr {$last eq "" ? "-" : $last}]]
    set place [expr {$own || ![llength $route] ? $level : ""}]
    foreach step $route {
        lappend place [string map {" chain " /} $step]
    }
    puts $table "$index [dict get $clock_numbers $clock_list] $shifted $parity $clock_list [join $place +]"
    set through [expr {[llength $route] ? ", through [join $route {, }]" : ""}]
    if {$status eq "ok"} {
        puts "trace $level chain $index: $length flops on $clock_list$through, last $last"
    } else {
        puts "trace $level chain $index: broken, $status ($length flops on $clock_list$through before it)"
    }
}
close $table
close $file

# Chain rules of the specification
set failures 0
proc rule {ok text} {
    global failures
    global level
    puts "[expr {$ok ? {PASS} : {FAIL}}] rule $level: $text"
    if {!$ok} {
        incr failures
    }
}

set own_chains 0
dict for {index chain} $chains {
    if {[lindex $chain 4] > 0} {
        incr own_chains
    }
}
rule [expr {$own_chains == 4}] "$own_chains chains hold flops of this level (the specification's four)"

if {$partition ne ""} {
    set instances 0
    set complete 1
    foreach inst [$block getInsts] {
        if {[cell_of $inst] ne $partition} continue
        incr instances
        for {set k 0} {$k < 4} {incr k} {
            if {![dict exists $partition_visits "[$inst getName] $k"]} {
                set complete 0
            }
        }
    }
    rule [expr {$complete && $instances > 0 && [dict size $partition_chains] == 4}] \
        "each of $instances $partition instances has [dict size $partition_chains] chains, all reached from a scan input (four each)"
}

set mixed {}
dict for {index chain} $chains {
    set clock_list [lindex $chain 0]
    if {[llength [split $clock_list ,]] != 1 || $clock_list eq "none"} {
        lappend mixed "$index ($clock_list)"
    }
}
rule [expr {[llength $mixed] == 0}] "no chain mixes clocks or has none[expr {[llength $mixed] ? ": [join $mixed {, }]" : ""}]"

# The TAP stays out of scan, and every other flop is on a chain
set off_chain {}
dict for {clock flops} $flops_by_clock {
    set count 0
    foreach inst $flops {
        if {![dict exists $on_chain [$inst getName]]} {
            incr count
        }
    }
    if {$clock eq "tck"} {
        rule [expr {$count == [llength $flops]}] "the TAP stays out of scan ([expr {[llength $flops] - $count}] of [llength $flops] tck flops on a chain)"
    } elseif {$count} {
        lappend off_chain "$count of [llength $flops] on $clock"
    }
}
rule [expr {[llength $off_chain] == 0}] "every scanned flop is on a chain[expr {[llength $off_chain] ? ": [join $off_chain {, }] are not" : ""}]"

if {[dict exists $flops_by_clock ring_clk]} {
    set ring_chains {}
    set shared 0
    dict for {index chain} $chains {
        if {[string match *ring_clk* [lindex $chain 0]]} {
            lappend ring_chains $index
            if {[lindex $chain 0] ne "ring_clk"} {
                set shared 1
            }
        }
    }
    rule [expr {[llength $ring_chains] > 0 && !$shared}] \
        "ring_clk flops on a chain of their own (chain [join $ring_chains {, }])"
}

set first_stage_ends {}
dict for {index chain} $chains {
    if {[string match *meta_reg* [lindex $chain 3]]} {
        lappend first_stage_ends "$index ([lindex $chain 3])"
    }
}
rule [expr {[llength $first_stage_ends] == 0}] \
    "no chain ends on a synchronizer's first stage[expr {[llength $first_stage_ends] ? ": [join $first_stage_ends {, }]" : ""}]"

# Ports of a module in declaration form, grouped into buses
proc port_groups {names_and_types} {
    set groups {}
    foreach {name type} $names_and_types {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name - base bit]} {
            if {[dict exists $groups $base]} {
                lassign [dict get $groups $base] - high
                set bit [expr {max($bit, $high)}]
            }
            dict set groups $base [list $type $bit]
        } else {
            dict set groups $name [list $type -1]
        }
    }
    return $groups
}

# Empty shells for the memories, whose outputs go only to data pins that
# scan shift does not select
set shells [open $outdir/$level.shells.v w]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isBlock] || [$master getName] eq $partition || [$master getName] eq $level} continue
        set used 0
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $master} {
                set used 1
                break
            }
        }
        if {!$used} continue
        if {![string match RM_IHPSG13_* [$master getName]]} {
            error "scan_chains: no netlist for the block [$master getName]"
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            lappend pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
        set groups [port_groups $pins]
        puts $shells "module [$master getName] ([join [dict keys $groups] {, }]);"
        dict for {name group} $groups {
            lassign $group direction high
            puts $shells "    $direction [expr {$high < 0 ? "" : "\[$high:0\] "}]$name;"
        }
        puts $shells "endmodule\n"
    }
}
close $shells

# The level in shift mode: scan controls high, resets released, chain
# clocks from the testbench, every other input low
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend pins [$bterm getName] [string tolower [$bterm getIoType]]
}
set harness [open $outdir/scan_flush_dut.v w]
puts $harness "module scan_flush_dut (clocks, scan_in, scan_out);"
puts $harness "    input \[[expr {[dict size $clock_numbers] - 1}]:0\] clocks;"
puts $harness "    input \[[expr {[llength $chain_ports] - 1}]:0\] scan_in;"
puts $harness "    output \[[expr {[llength $chain_ports] - 1}]:0\] scan_out;"
puts $harness "    $level dut ("
set connections {}
dict for {name group} [port_groups $pins] {
    lassign $group direction high
    set width [expr {$high + 1}]
    if {$name in {scan_in scan_out}} {
        set value $name
    } elseif {$direction ne "input"} {
        set value ""
    } elseif {[dict exists $clock_numbers $name]} {
        set value "clocks\[[dict get $clock_numbers $name]\]"
    } elseif {$name in {scan_en test_mode} || [string match *rst_n $name]} {
        set value "1'b1"
    } else {
        set value [expr {$width > 0 ? "{$width{1'b0}}" : "1'b0"}]
    }
    lappend connections "        .$name\($value\)"
}
puts $harness "[join $connections ",\n"]\n    );"
puts $harness "endmodule"
close $harness

# Shift cone: every flop, latch and clock gate, and the cells that drive
# their scan data, scan enable, clock, reset and gate pins or a scan output.
# Logic that reaches only functional data pins cannot change a shift while
# every scan enable is high, so we leave it out to keep the build short
# (FULL_NETLIST=1 keeps it).
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set keep {}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_only} continue
    set name [$inst getName]
    if {[$master isBlock]} {
        dict set keep $name 1
        if {[$master getName] ne $partition} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $partition_inputs && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
        continue
    }
    set sequential 0
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
            set sequential 1
        }
    }
    if {!$sequential} continue
    dict set keep $name 1
    set scan [expr {[$master findMTerm SCD] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$scan && [[$iterm getMTerm] getName] eq "D"} continue
        lappend pending [$iterm getNet]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
set visited {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set inst [driver_of $net]
    if {$inst eq "" || [dict exists $keep [$inst getName]]} continue
    dict set keep [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

set cells 0
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} continue
    incr cells
    if {[info exists ::env(FULL_NETLIST)] && $::env(FULL_NETLIST) eq "1"} continue
    if {![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_chains: [expr {$cells - $removed}] of $cells cells simulated"

# Inputs that still have loads, for the run of the level above
set inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[llength [[$bterm getNet] getITerms]]} {
        lappend inputs [$bterm getName]
    }
}
set file [open $outdir/$level.chains a]
puts $file [list inputs {*}$inputs]
close $file

# Netlist. A net that shares its name with an instance is renamed, because
# Verilog keeps both in one name space.
set renamed 0
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        $net rename "[$inst getName]_net"
        incr renamed
    }
}
if {$renamed} {
    puts "scan_chains: $renamed nets renamed, each had the name of an instance"
}
write_verilog -remove_cells $physical_only $outdir/$level.v

puts "scan_chains: [llength $chain_ports] chains, clocks [join [dict keys $clock_numbers] {, }], $failures rule failures"
