# Clock tree: our own trunk from the clock pin, the tree builder below its
# ends, memories hung beside their read-data registers, then timing repair
# with propagated clocks
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl

read_physical
read_db $build/4_place.odb
read_constraints
set_layer_parasitics
set_signal_layers
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Moves every load of a net except the given trunk pins to a new net
proc move_loads {from_net to_net keep} {
    foreach iterm [$from_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst getName] in $keep} {
            continue
        }
        $iterm disconnect
        $iterm connect $to_net
    }
}

# Memory clock pins leave the tree builder's view: it would give them a
# separate macro tree, clocked well ahead of the registers
set memory_pins {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        foreach pin {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend memory_pins $iterm
                $iterm disconnect
            }
        }
    }
}

# Trunk of this level: sets tree_roots (nets the tree builder buffers)
# and trunk_nets (nets that carry the double-width, double-spacing rule)
source [file dirname [info script]]/$level.cts.tcl

# Clock gate outputs get their own trees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_roots [[$inst findITerm GCLK] getNet]
    }
}
set root_names {}
foreach net $tree_roots {
    lappend root_names [$net getName]
}

# The cell library's fanout limit of 8 binds the leaves
clock_tree_synthesis -clk_nets [join $root_names " "] \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -apply_ndr none

hoist_late_leaves 0.12 3

# Each memory clock pin joins a buffer of its own, driven from the net that
# drives the leaf buffer of its first read-data register, so the memory is
# clocked with its registers. Run 41 tapped four levels higher: the
# memories were then the earliest sinks of the whole chip (2.11 ns against
# up to 3.18 ns in the same partition), which alone broke the 0.7 ns skew
# bound. Their read path keeps about 1 ns of slack without the advance.
set memory_tap_levels 1
set memory_count 0
set memory_nets {}
foreach iterm $memory_pins {
    set memory [$iterm getInst]
    if {[dict exists $memory_nets [$memory getName]]} {
        $iterm connect [dict get $memory_nets [$memory getName]]
        continue
    }
    set register_clock {}
    foreach mterm [[$memory getMaster] getMTerms] {
        if {[string match A_DOUT* [$mterm getName]]} {
            set data_net [[$memory findITerm [$mterm getName]] getNet]
            if {$data_net eq "NULL"} {
                continue
            }
            foreach load [$data_net getITerms] {
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isSequential] && $load_inst ne $memory} {
                    set register_clock [[$load_inst findITerm CLK] getNet]
                    break
                }
            }
        }
        if {$register_clock ne ""} {
            break
        }
    }
    if {$register_clock eq ""} {
        error "cts: no read-data register found for [$memory getName]"
    }
    set leaf [[$register_clock getFirstOutput] getInst]
    set parent [[$leaf findITerm A] getNet]
    for {set level 1} {$level < $memory_tap_levels} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            break
        }
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set net [trunk_buffer clk_memory_$memory_count [[$leaf getMaster] getName] \
        [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 6.0}] $parent]
    $iterm connect $net
    dict set memory_nets [$memory getName] $net
    puts "cts: [$memory getName] clocked from [$parent getName], above [$leaf getName]"
    incr memory_count
}

# Trunk wires at double width and double spacing
create_ndr -name clock_trunk -width {Metal1:TopMetal1 *2} -spacing {Metal1:TopMetal1 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
detailed_placement
save_stage 5_1_cts_tree
