# Synthesis of one level (yosys -c)
yosys -import

set level $::env(LEVEL)
set output $::env(OUTPUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells that synthesis must not pick. Scan flops come in at the floorplan
# through scan_replace, so every register maps to sg13g2_dfrbpq_1 here.
set dont_use {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_dl*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Libraries as black boxes, with the memories of a hardened partition too,
# whose wrappers are read with the rest of the RTL
read_liberty -lib $cells
foreach macro $::env(MACROS) {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# RTL. Assertions are for simulation. A hardened partition stays a black
# box of its own ports.
set blackboxes {}
foreach module $::env(HARDENED) {
    lappend blackboxes --blackboxed-module $module
}
read_slang --top $level --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $level

# A level may map its arrays to flip-flops before synth, whose memory pass
# widens words. At the top it joined the order FIFO's sixteen 2-bit entries
# into two 16-bit words, whose register names then denoted other bits of
# the RTL, so the top maps them word by word (-nowiden).
if {$::env(ARRAYS) ne ""} {
    yosys proc
    memory {*}$::env(ARRAYS)
}

# Mapping units. ABC maps each module on its own, and in one flat module
# the deepest cone of the whole level set the mapper's required time, so
# that every shorter cone was area-recovered up to it. A level names the
# modules that stay separate (their submodules are merged into them), or
# keeps its whole hierarchy.
if {$::env(KEEP_MODULES) ne "*"} {
    foreach module $::env(KEEP_MODULES) {
        setattr -mod -set keep_hierarchy 1 *$module*
    }
    flatten
}

# Adders as Kogge-Stone trees: the default ripple carry puts a 48-bit
# accumulator at about 12 ns. A level may ask for Booth multipliers and
# adder trees as well.
synth -top $level {*}$::env(ARITHMETIC) -run :fine

# Arithmetic that ABC maps as a unit of its own, each unit named with the
# source lines of its operators. In one flat level, area recovery relaxes
# every cone up to the level's deepest one (the complex MAC's 48-bit
# accumulate, 6.87 ns unplaced), and so the MAC's operand sums, which follow
# the operand select, and its partial products were left no room for their
# wires: partition run 43 missed setup by 0.84 ns at the first stage and by
# 0.29 ns at the second. Mapped as units, their cones are relaxed only up
# to the unit's own deepest one, and the operand sum reaches its register
# 1.24 ns earlier unplaced.
foreach {unit sources} $::env(MAPPING_UNITS) {
    set patterns {}
    foreach source [split $sources ,] {
        lappend patterns a:src=$source
    }
    select -set $unit {*}$patterns
    setattr -set submod "\"$unit\"" @$unit
}
if {$::env(MAPPING_UNITS) ne ""} {
    submod
}
synth -top $level -run fine: -extra-map +/choices/kogge-stone.v
opt -purge

# Registers, then logic timed for the core clock
dfflibmap -liberty $cells {*}$dont_use_args
opt
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1
setundef -zero
abc -script [file dirname [info script]]/abc.script -liberty $cells -D $::env(CLOCK_PERIOD_PS) \
    -constr [file dirname [info script]]/abc.constr {*}$dont_use_args
# Mapped logic cells are named by their module before flattening, so that
# the floorplan can gather a unit's logic by name. Registers keep their own
# naming: one stored inverted has no name of its own, and sign-off knows it
# by its output net, which the enumeration hid (top run 47, crossings)
yosys rename -enumerate -pattern cell_% t:* t:sg13g2_dfrbpq_* %d
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# Constants from tie cells
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o [file rootname $output].check.txt check -assert -mapped
tee -o [file rootname $output].stat.txt stat -liberty $cells
write_verilog -noattr -noexpr -nohex -nodec $output

# A hardened partition is instantiated without parameters, as in the RTL:
# the front end hands its local parameters to the black box, and the
# netlist readers of the later stages take no parameter overrides.
set file [open $output]
set netlist [read $file]
close $file
foreach module $::env(HARDENED) {
    regsub -all "\n  $module #\\(\n(?:    \[^\n\]*\n)*?  \\) " $netlist "\n  $module " netlist
}
set file [open $output w]
puts -nonewline $file $netlist
close $file
