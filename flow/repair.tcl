# Timing repair helpers shared by the placement, clock tree and ECO stages

# repair_timing can string dozens of rebuffer cells on a side path and then
# fail on it: every rebuffer cell that follows another one goes, and the
# repair runs again without buffering. Without names remove_buffers strips
# every buffer, so it runs only on a list.
proc remove_rebuffer_chains {} {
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
        estimate_parasitics -placement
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

# Reset distribution from the rst_n port. repair_design builds it from
# single-strength buffers, ten deep, and the partition then missed
# recovery by 0.64 ns at sign-off (run 35). The 140 or so buffers of the
# tree are set to eight-fold strength after each repair.
proc size_reset_tree {} {
    set frontier [get_nets -quiet rst_n]
    if {![llength $frontier]} {
        return
    }
    set resized 0
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
                    continue
                }
                if {[get_property $cell ref_name] ne "sg13g2_buf_8"} {
                    replace_cell $cell sg13g2_buf_8
                    incr resized
                }
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set frontier $next
    }
    puts "repair: $resized reset buffers set to sg13g2_buf_8"
}
