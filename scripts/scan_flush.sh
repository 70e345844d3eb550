#!/usr/bin/env bash
# Scan flush simulation of one level
set -uo pipefail

THREADS=${THREADS:-4}
if [ $# -eq 3 ] && [ "$1" != luxor_snp ]; then
    level=$1 database=$(realpath -m "$2") partition_database="" outdir=$(realpath -m "$3")
elif [ $# -eq 4 ] && [ "$1" = luxor_snp ]; then
    level=$1 database=$(realpath -m "$2") partition_database=$(realpath -m "$3") outdir=$(realpath -m "$4")
else
    echo "usage: scripts/scan_flush.sh snp_partition ODB OUTDIR"
    echo "       scripts/scan_flush.sh luxor_snp ODB PARTITION_ODB OUTDIR"
    exit 2
fi
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL scan_flush $level: $*"
    exit 1
}

# Tools, kit models and databases
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for tool in openroad verilator timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v "$database"; do
    [ -f "$file" ] || fail "$file is missing"
done
if [ -n "$partition_database" ]; then
    [ -f "$partition_database" ] || fail "$partition_database is missing"
fi

# Earlier results go, so that none of them is read again
mkdir -p "$outdir"
rm -rf "$outdir"/obj
rm -f "$outdir"/{snp_partition,"$level"}.{v,chains,shift,shells.v,trace.log} \
    "$outdir"/{scan_flush_dut.v,sg13g2_stdcell.v,build.log,shift.log}
start=$SECONDS

# Netlists and chains, the partition first so that the top can run through it
trace() {
    LEVEL=$1 DATABASE=$2 OUTDIR=$outdir PARTITION_CHAINS=$3 timeout 900 \
        openroad -no_init -exit -threads "$THREADS" scripts/scan_chains.tcl > "$outdir/$1.trace.log" 2>&1
    local status=$?
    trace_logs+=("$outdir/$1.trace.log")
    grep -E "^(trace|PASS rule|FAIL rule|scan_chains:)" "$outdir/$1.trace.log" | sed 's/\\//g'
    [ $status -ne 124 ] || fail "tracing $1 timed out"
    [ $status -eq 0 ] && [ -f "$outdir/$1.shift" ] || fail "tracing $1 stopped (status $status, see $outdir/$1.trace.log)"
}
netlists=()
trace_logs=()
partition_chains=""
if [ -n "$partition_database" ]; then
    trace snp_partition "$partition_database" ""
    netlists+=("$outdir"/snp_partition.v "$outdir"/snp_partition.shells.v)
    partition_chains=$outdir/snp_partition.chains
fi
trace "$level" "$database" "$partition_chains"
netlists+=("$outdir/$level.v" "$outdir/$level.shells.v")
traced=$SECONDS

# Cell models from the kit, with the $recrem workaround. A bind statement
# does the same without a copy, but the top then took five times as long
# to build.
awk -f scripts/recrem_delays.awk "$cells"/sg13g2_stdcell.v > "$outdir"/sg13g2_stdcell.v

# Testbench
chains=$(wc -l < "$outdir/$level.shift")
clocks=$(awk 'BEGIN {n = 0} $2 >= n {n = $2 + 1} END {print n}' "$outdir/$level.shift")
timeout 1800 verilator --binary --timing -j "$THREADS" --output-split-cfuncs 500 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/10ps \
    --top-module scan_flush_tb -GCHAINS="$chains" -GCLOCKS="$clocks" \
    --Mdir "$outdir"/obj -o scan_flush_sim \
    tests/scan/scan_flush_tb.sv "$outdir"/scan_flush_dut.v \
    "${netlists[@]}" "$outdir"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v \
    > "$outdir"/build.log 2>&1
status=$?
[ $status -ne 124 ] || fail "the testbench build timed out"
[ $status -eq 0 ] || fail "the testbench did not build (status $status, see $outdir/build.log)"
built=$SECONDS

# Shift
timeout 900 "$outdir"/obj/scan_flush_sim +chains="$outdir/$level.shift" > "$outdir"/shift.log 2>&1
status=$?
grep -E "^(chain|PASS|FAIL)" "$outdir"/shift.log
echo "time: trace $((traced - start)) s, build $((built - traced)) s, shift $((SECONDS - built)) s"

[ $status -ne 124 ] || fail "the simulation timed out"
[ $status -eq 0 ] || fail "the simulation stopped (status $status, see $outdir/shift.log)"
reasons=()
grep -q "^PASS scan_flush_tb" "$outdir"/shift.log || reasons+=("a chain did not shift")
rule_failures=$(cat "${trace_logs[@]}" | grep -c "^FAIL rule")
[ "$rule_failures" -eq 0 ] || reasons+=("chain rules not met ($rule_failures)")
[ ${#reasons[@]} -eq 0 ] || fail "$(IFS=,; echo "${reasons[*]}" | sed 's/,/ and /g')"
echo "PASS scan_flush $level: $chains chains shifted, chain rules met"
