# Flat design across the levels for one corner and mode, read in sta
# from the sign-off run folders: each holds layout/final.v and
# parasitics/CORNER.spef. The top's SDC of the mode is read unless SDC
# names another. Sourced by clock_report.tcl and flat_timing.tcl.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/luxor_snp"}]
set block_runs [expr {[info exists ::env(BLOCK_RUNS)] ? $::env(BLOCK_RUNS) : "build/signoff/snp_partition"}]
set memories {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

proc fail {text} {
    puts "FAIL  $text"
    puts "$::check: FAIL"
    exit 1
}

proc run_file {run pattern} {
    set found [glob -nocomplain [file join $run {*}$pattern]]
    if {[llength $found] != 1} {
        fail "expected one [file join $run {*}$pattern], found [llength $found]"
    }
    return [lindex $found 0]
}

proc module_of {netlist} {
    set channel [open $netlist]
    set text [read $channel 100000]
    close $channel
    if {![regexp -line {^\s*module\s+(\S+)} $text -> name]} {
        fail "no module in $netlist"
    }
    return $name
}

# Libraries of the corner
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    fail "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cells memory_corner
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# Netlists of every level, linked at the top
set top_netlist [run_file $top_run {layout final.v}]
set top [module_of $top_netlist]
read_verilog $top_netlist
set block_modules {}
foreach run $block_runs {
    set netlist [run_file $run {layout final.v}]
    dict set block_modules [module_of $netlist] $run
    read_verilog $netlist
}
if {![link_design $top]} {
    fail "link of $top failed"
}

# Parasitics: each copy of a block gets its own run's SPEF under its
# instance path, and the top its own
set block_copies {}
dict for {module run} $block_modules {
    set spef [run_file $run [list parasitics $corner*.spef]]
    set instances [get_cells -quiet -filter "ref_name == $module" *]
    if {![llength $instances]} {
        fail "$top has no instance of $module"
    }
    foreach instance $instances {
        if {![llength [get_cells -quiet [get_full_name $instance]/*]]} {
            fail "[get_full_name $instance] is a black box, not $module's netlist"
        }
        read_spef -path [get_full_name $instance] $spef
        lappend block_copies [get_full_name $instance]
    }
}
set top_spef [run_file $top_run [list parasitics $corner*.spef]]
read_spef $top_spef

# Nets that cross a block pin again, joined, so that each carries both parts
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/flat"}]
file mkdir $work
set boundary $work/boundary.$mode.$corner.spef
set pairs {}
dict for {module run} $block_modules {
    lappend pairs $module=[run_file $run [list parasitics $corner*.spef]]
}
if {[catch {exec python3 scripts/stitch_spef.py $boundary $top_spef {*}$pairs} message]} {
    fail "joining the block pins' nets: $message"
}
puts $message
read_spef $boundary
puts "flat $top at $corner: [llength [get_cells -hierarchical *]] instances, [llength $block_copies] block copies, mode $mode"

# Every driver with a load must carry parasitics. The tree builder's
# dummy loads (clkload*) drive no net, so they have none and are counted
# apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitic annotation report not understood: [string trim $annotation]"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    } elseif {[llength $pin]} {
        incr unloaded
    } else {
        fail "unannotated driver not found in the design: $name"
    }
}
puts "parasitics: $unannotated unannotated and $partial partially annotated drivers with loads ($unloaded drivers without loads, of $listed listed)"
if {$unannotated || $partial} {
    fail "drivers without full parasitics"
}

# Constraints of the top with a built tree
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$top.$mode.sdc"}]
if {![file exists $sdc]} {
    fail "$sdc not found"
}
read_sdc $sdc
