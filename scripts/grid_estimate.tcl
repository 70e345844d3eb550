# Supply current of the top's present grid script on an earlier routed database
# usage: DB=routed.odb RUN=signoff/luxor_snp BLOCK_RUN=signoff/snp_partition OUT=folder \
#        openroad -no_init -exit scripts/grid_estimate.tcl; then scripts/em_check.py OUT
# The grid is rebuilt by flow/luxor_snp.pdn.tcl and both nets are solved with the
# sign-off run's instance power, so that a grid change is judged before routing.
foreach name {DB RUN BLOCK_RUN OUT} {
    if {![info exists ::env($name)]} {
        error "grid_estimate: $name is not set"
    }
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Old grid out, present grid in
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
set_voltage_domain -name CORE -power VDD -ground VSS
source [file dirname [info script]]/../flow/luxor_snp.pdn.tcl
file mkdir $::env(OUT)/layout $::env(OUT)/ir
write_db $::env(OUT)/layout/final.odb

# The flow's set_layer_rc values stored in the database are for timing
# estimates; the solve uses the technology LEF's resistances, as sign-off does.
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
    }
}
close $lef

# Instance power from the sign-off run; each partition draws its own run's
# power, and the working memories share the rest of the macro power
proc figure {path name} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp "\"$name\": (\[0-9.eE+-\]+)" $text -> value]} {
        error "grid_estimate: no $name in $path"
    }
    return $value
}
set watts [dict create]
set stream [open $::env(RUN)/power/instances.tsv]
gets $stream
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $stream
set partition_watts [expr {[figure $::env(BLOCK_RUN)/report.json power_mw] * 1e-3}]
set partitions [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] snp_partition]
set memories [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] RM_IHPSG13_*]
set memory_watts [expr {([figure $::env(RUN)/report.json macro_power_mw] * 1e-3
    - [llength $partitions] * $partition_watts) / [llength $memories]}]
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "snp_partition"} {
        set power $partition_watts
    } elseif {[string match RM_IHPSG13_* $master]} {
        set power $memory_watts
    } elseif {[dict exists $watts $name]} {
        set power [dict get $watts $name]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    incr powered
}
puts "grid_estimate: power on $powered instances, [format %.4f $partition_watts] W a partition"

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $::env(OUT)/ir/$name.voltage.csv \
        -enable_em -em_outfile $::env(OUT)/ir/$name.current.csv
}
