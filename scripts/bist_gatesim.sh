#!/usr/bin/env bash
# Memory BIST through the TAP, gate simulation of both levels' final netlists
set -uo pipefail

THREADS=${THREADS:-4}
stuck=""
if [ $# -ge 2 ] && [ "$1" = --stuck-bit ]; then
    stuck=$2
    shift 2
fi
if [ $# -ne 5 ]; then
    echo "usage: scripts/bist_gatesim.sh [--stuck-bit MODEL:WORD:BIT:VALUE[:INSTANCE]]"
    echo "           TOP_RUN PARTITION_RUN TOP_DATABASE PARTITION_DATABASE OUTDIR"
    exit 2
fi
top_run=$1 partition_run=$2 top_database=$3 partition_database=$4 outdir=$(realpath -m "$5")
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL bist_gatesim: $*"
    exit 1
}

# Tools, kit models and the sign-off runs' files
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memory_models=()
for model in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist; do
    memory_models+=("$srams/$model.v")
done
for tool in verilator timeout jq sha256sum; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
top_netlist=$top_run/layout/final.v
partition_netlist=$partition_run/layout/final.v
for file in "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v \
    "${memory_models[@]}" tests/bist/bist_gatesim_tb.sv scripts/recrem_delays.awk \
    "$top_netlist" "$partition_netlist" "$top_run"/report.json "$partition_run"/report.json \
    "$top_database" "$partition_database"; do
    [ -f "$file" ] || fail "$file is missing"
done

# Each run must have signed off the database given for its level
for pair in "$top_run $top_database" "$partition_run $partition_database"; do
    set -- $pair
    listed=$(jq -r --arg path "$2" '.inputs[$path] // empty' "$1"/report.json) \
        || fail "$1/report.json does not parse"
    [ -n "$listed" ] || fail "$1/report.json does not list $2 among its inputs"
    [ "$listed" = "$(sha256sum "$2" | cut -d' ' -f1)" ] || fail "$2 is not the database that $1 signed off"
done

# Flags by net name, and the macros behind them
flags=("partition_bist_fail[0]" "partition_bist_fail[1]" "partition_bist_fail[2]" "partition_bist_fail[3]" \
    gram_schmidt_bist_fail)
for flag in "${flags[@]}"; do
    case $flag in
        *\[*) declaration=" wire \\$flag ;" ;;
        *) declaration=" wire $flag;" ;;
    esac
    grep -qxF "$declaration" "$top_netlist" || fail "net $flag is not in $top_netlist"
done
macros() {
    grep -oE "^ RM_IHPSG13_[0-9A-Za-z_]+ [^ ]+" "$1" | awk '{sub(/^\\/, "", $2); print $2, $1}'
}
partition_macros=$(macros "$partition_netlist")
gram_schmidt_macros=$(macros "$top_netlist" | grep "^u_gram_schmidt\.")
other_macros=$(macros "$top_netlist" | grep -v "^u_gram_schmidt\.")
partitions=$(grep -cE "^ snp_partition u_partition[0-3] " "$top_netlist")
[ "$partitions" -eq 4 ] || fail "$partitions partitions u_partition0 to u_partition3 in $top_netlist, not 4"
[ -z "$other_macros" ] || fail "top macros outside the Gram-Schmidt unit have no flag: $other_macros"
macro_count=$(( 4 * $(echo "$partition_macros" | grep -c .) + $(echo "$gram_schmidt_macros" | grep -c .) ))

# Earlier results go, so that none of them is read again
mkdir -p "$outdir"
rm -rf "$outdir"/obj "$outdir"/fault
rm -f "$outdir"/{sg13g2_stdcell.v,build.log,bist.log,bist.txt} "$outdir"/faults.*
start=$SECONDS

# Cell models from the kit, with the $recrem workaround
awk -f scripts/recrem_delays.awk "$cells"/sg13g2_stdcell.v > "$outdir"/sg13g2_stdcell.v
models=("${memory_models[@]}")

# A scratch copy of one macro model with a stuck cell, on request only:
# bit BIT of word WORD reads VALUE, in every instance of MODEL whose
# hierarchical name holds INSTANCE
if [ -n "$stuck" ]; then
    IFS=: read -r stuck_model stuck_word stuck_bit stuck_value stuck_instance <<< "$stuck"
    [ -f "$srams/$stuck_model.v" ] || fail "no kit model $stuck_model"
    [[ "$stuck_word:$stuck_bit:$stuck_value" =~ ^[0-9]+:[0-9]+:[01]$ ]] || fail "--stuck-bit $stuck does not parse"
    mkdir -p "$outdir"/fault
    sed "s/\bSRAM_1P_behavioral_bm_bist\b/SRAM_1P_behavioral_bm_bist_stuck/" "$srams/$stuck_model.v" \
        > "$outdir/fault/$stuck_model.v"
    awk -v word="$stuck_word" -v bit="$stuck_bit" -v value="$stuck_value" -v instance="$stuck_instance" '
        /^module SRAM_1P_behavioral_bm_bist / {
            sub(/SRAM_1P_behavioral_bm_bist/, "SRAM_1P_behavioral_bm_bist_stuck")
            edits++
        }
        /^assign A_DOUT=/ {
            print "reg stuck_here;"
            print "string stuck_path;"
            print "integer stuck_i;"
            print "initial begin"
            print "    stuck_path = $sformatf(\"%m\");"
            print "    stuck_here = 1\x27b0;"
            print "    for (stuck_i = 0; stuck_i + " length(instance) " <= stuck_path.len(); stuck_i = stuck_i + 1)"
            print "        if (stuck_path.substr(stuck_i, stuck_i + " length(instance) " - 1) == \"" instance "\")"
            print "            stuck_here = 1\x27b1;"
            print "    if (stuck_here)"
            print "        $display(\"stuck cell %0s word " word " bit " bit " at " value "\", stuck_path);"
            print "end"
            print "reg [P_ADDR_WIDTH-1:0] stuck_address;"
            print "always @(posedge CLK_MUX)"
            print "    if (MEN_MUX && REN_MUX)"
            print "        stuck_address <= ADDR_MUX;"
            print "wire [P_DATA_WIDTH-1:0] stuck_mask = {{(P_DATA_WIDTH-1){1\x27b0}}, 1\x27b1} << " bit ";"
            print "wire stuck_read = stuck_here && stuck_address == " word ";"
            print "assign A_DOUT = !stuck_read ? dr_r : " (value ? "dr_r | stuck_mask;" : "dr_r & ~stuck_mask;")
            edits++
            next
        }
        { print }
        END { if (edits != 2) exit 1 }
    ' "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$outdir"/fault/stuck_core.v \
        || fail "the kit's behavioral core no longer takes the stuck cell"
    grep -q "SRAM_1P_behavioral_bm_bist_stuck" "$outdir/fault/$stuck_model.v" \
        || fail "$stuck_model does not instantiate the behavioral core"
    for i in "${!models[@]}"; do
        [ "${models[$i]}" != "$srams/$stuck_model.v" ] || models[$i]=$outdir/fault/$stuck_model.v
    done
    models+=("$outdir"/fault/stuck_core.v)
fi

# Build
timeout 1800 verilator --binary --timing -j "$THREADS" --output-split-cfuncs 500 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/10ps \
    --top-module bist_gatesim_tb --Mdir "$outdir"/obj -o bist_gatesim_sim \
    tests/bist/bist_gatesim_tb.sv "$top_netlist" "$partition_netlist" "${models[@]}" \
    "$outdir"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v \
    > "$outdir"/build.log 2>&1
status=$?
[ $status -ne 124 ] || fail "the testbench build timed out"
[ $status -eq 0 ] || fail "the testbench did not build (status $status, see $outdir/build.log)"
built=$SECONDS

# Simulation
timeout 900 "$outdir"/obj/bist_gatesim_sim > "$outdir"/bist.log 2>&1
status=$?
simulated=$SECONDS
grep -E "^(ready|idcode|status reads|bist|flag|stuck cell|PASS|FAIL)" "$outdir"/bist.log
echo "time: build $((built - start)) s, simulation $((simulated - built)) s"
[ $status -ne 124 ] || fail "the simulation timed out"
grep -qE "^(PASS|FAIL) bist_gatesim_tb" "$outdir"/bist.log \
    || fail "the simulation stopped without a result (status $status, see $outdir/bist.log)"

# Bench results, each on exactly one line
value() {
    awk -v key="$1" '{ number = $NF; sub(/ [0-9]+$/, "") } $0 == key && number ~ /^[0-9]+$/ { print number }' \
        "$outdir"/bist.log
}
for key in "bist cycles" "bist done" "bist busy" "bist fail" "${flags[@]/#/flag }"; do
    [ "$(value "$key" | grep -c .)" -eq 1 ] || fail "no single line \"$key N\" in $outdir/bist.log"
done
cycles=$(value "bist cycles")
done_bit=$(value "bist done")
busy=$(value "bist busy")
fail_bit=$(value "bist fail")
flag_values=()
for flag in "${flags[@]}"; do
    flag_values+=("$(value "flag $flag")")
done
bench_pass=0
if [ $status -eq 0 ] && grep -q "^PASS bist_gatesim_tb" "$outdir"/bist.log \
    && ! grep -q "^FAIL" "$outdir"/bist.log; then
    bench_pass=1
fi

# The sign-off runs' own BIST figures: the mbist test of each gate
# simulation, and the faults check
signoff_row() {
    local level=$1 log=$2 runs longest figure verdict
    runs=$(grep -cE "^memory BIST run passed in [0-9]+ clk cycles$" "$log")
    longest=$(awk '/^memory BIST run passed in [0-9]+ clk cycles$/ {if ($6 > n) n = $6} END {print n + 0}' "$log")
    figure=$(awk '/^FIGURE mbist_cycles [0-9]+$/ {print $3}' "$log")
    verdict=$(grep -oE "^BENCH (PASS|FAIL)" "$log" | head -1)
    [ -n "$figure" ] || figure=none
    [ -n "$verdict" ] || verdict="no verdict"
    printf "%-14s %-26s %6s %8s %7s  %s\n" "$level" "$(basename "$log")" "$runs" "$longest" "$figure" "$verdict"
}
signoff_table=$(printf "%-14s %-26s %6s %8s %7s  %s\n" level log passed longest FIGURE result)
signoff_failures=0
for run in "$top_run" "$partition_run"; do
    level=$(basename "$run")
    logs=("$run"/gatesim/final/run.test=mbist.*.log)
    [ -f "${logs[0]}" ] || fail "no mbist log in $run/gatesim/final"
    for log in "${logs[@]}"; do
        row=$(signoff_row "$level" "$log")
        signoff_table+=$'\n'"$row"
        [[ "$row" == *" BENCH PASS" ]] || signoff_failures=$((signoff_failures + 1))
    done
done
faults_table=$(printf "%-14s %-8s %6s %6s" level status caught items)
for run in "$top_run" "$partition_run"; do
    level=$(basename "$run")
    summary=$(jq -r '.checks.faults // empty | "\(.status) \([.items[]
        | select(.status == "pass" and (.text | startswith("caught")))] | length) \(.items | length)"' "$run"/report.json)
    [ -n "$summary" ] || fail "$run/report.json has no faults check"
    read -r faults_status caught items <<< "$summary"
    faults_table+=$'\n'$(printf "%-14s %-8s %6s %6s" "$level" "$faults_status" "$caught" "$items")
    [ "$faults_status" = pass ] && [ "$items" -gt 0 ] && [ "$caught" = "$items" ] || signoff_failures=$((signoff_failures + 1))
    jq -r '.checks.faults.items[] | "\(.name) \(if .status == "pass" then "caught" else .status end)"' \
        "$run"/report.json > "$outdir/faults.$level"
done
fault_rows=$(awk 'FNR == 1 {file++} file == 1 {top[$1] = $2} file == 2 {partition[$1] = $2}
    END {
        for (name in top) names[name] = 1
        for (name in partition) names[name] = 1
        for (name in names)
            printf "%-36s %-11s %s\n", name, (name in top) ? top[name] : "not listed",
                (name in partition) ? partition[name] : "not listed"
    }' "$outdir/faults.$(basename "$top_run")" "$outdir/faults.$(basename "$partition_run")" | sort)

# Report
verdict=PASS
[ $bench_pass -eq 1 ] && [ $signoff_failures -eq 0 ] || verdict=FAIL
{
    echo "Memory BIST through the TAP, gate simulation of the final netlists of both levels together"
    echo "top       $top_netlist, exported by its sign-off run from $top_database"
    echo "partition $partition_netlist (four copies), exported from $partition_database"
    echo "          each database's SHA-256 as its sign-off run's report.json lists it"
    echo "models    the kit's standard-cell and SRAM Verilog models, zero delay (Verilator)"
    if [ -n "$stuck" ]; then
        echo "fault     scratch copy of $stuck_model with word $stuck_word bit $stuck_bit stuck at $stuck_value" \
            "in instances matching \"${stuck_instance:-any}\""
    fi
    echo "clocks    clk 7.142 ns, ring_clk 50.17 ns, tck 100.37 ns; snapshot ports and ring idle"
    echo "time      build $((built - start)) s, simulation $((simulated - built)) s ($THREADS threads)"
    echo
    echo "MBIST_STATUS after the run"
    printf "%-8s %s\n" cycles "$cycles" done "$done_bit" busy "$busy" fail "$fail_bit"
    echo "The run starts with the block idle, so no traffic has to drain first. Runs that start during"
    echo "traffic take longer, as the sign-off runs' longest below shows."
    echo
    echo "Fail flags, read by net name in the top netlist. Each flag is the OR of its macros' compare"
    echo "flags, so a set flag names a group of two or three macros and not the failing macro."
    printf "%-24s %-6s %-34s %s\n" flag value macro model
    for i in 0 1 2 3 4; do
        if [ $i -lt 4 ]; then
            group=$(echo "$partition_macros" | sed "s/^/u_partition$i./")
        else
            group=$gram_schmidt_macros
        fi
        echo "$group" | awk -v flag="${flags[$i]}" -v value="${flag_values[$i]}" \
            '{printf "%-24s %-6s %-34s %s\n", NR == 1 ? flag : "", NR == 1 ? value : "", $1, $2}'
    done
    echo "$macro_count macros in all"
    echo
    echo "Sign-off runs' gate simulations, test mbist, with each level's final netlist and the other"
    echo "level's RTL. \"passed\" counts the test's BIST runs that passed, and \"longest\" is the longest of them."
    echo "$signoff_table"
    echo
    echo "Sign-off runs' faults check (planted memory faults, each to be caught by the mbist test)"
    echo "$faults_table"
    echo
    printf "%-36s %-11s %s\n" "fault entry" luxor_snp snp_partition
    echo "$fault_rows"
    echo
    echo "bist_gatesim: $verdict"
} > "$outdir"/bist.txt

echo "bist_gatesim: $verdict"
reasons=()
[ $bench_pass -eq 1 ] || reasons+=("the gate simulation did not pass")
[ $signoff_failures -eq 0 ] || reasons+=("$signoff_failures sign-off BIST results did not pass")
[ ${#reasons[@]} -eq 0 ] || fail "$(IFS=,; echo "${reasons[*]}" | sed 's/,/ and /g')"
echo "PASS bist_gatesim: memory BIST passed in $cycles clk cycles, every flag clear"
