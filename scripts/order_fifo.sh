#!/usr/bin/env bash
# Order FIFO at its full depth, and the standstill cut of a stalled input: the top bench
# with three snapshot buffers a partition
set -uo pipefail

cd "$(dirname "$0")/.."
OUT=${OUT:-build/order_fifo}
DEPTH=${DEPTH:-3}
THREADS=${THREADS:-3}
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"/rtl

if ! command -v verilator > /dev/null || [ ! -d "$SRAM" ]; then
    echo "FAIL order-fifo: needs verilator on PATH and the SRAM models under \$PDK_ROOT"
    exit 1
fi

# Verilator takes parameters only at the top and no deep defparam, so the partition is
# compiled from a copy with its SNAPSHOT_DEPTH default changed. Nothing else differs.
sed "s/^\(    parameter SNAPSHOT_DEPTH = \)1$/\1$DEPTH/" rtl/partition/snp_partition.v \
    > "$OUT"/rtl/snp_partition.v
if [ "$(grep -c "^    parameter SNAPSHOT_DEPTH = 1$" rtl/partition/snp_partition.v)" != 1 ] \
        || [ "$(grep -c "^    parameter SNAPSHOT_DEPTH = $DEPTH$" "$OUT"/rtl/snp_partition.v)" != 1 ]; then
    echo "FAIL order-fifo: the SNAPSHOT_DEPTH default of snp_partition was not found"
    exit 1
fi

sources=(
    "$SRAM"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    "$SRAM"/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    "$SRAM"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    tests/models/sg13g2_slgcp_1.v
    rtl/common/*.v
    $(ls rtl/partition/*.v | grep -v /snp_partition.v)
    "$OUT"/rtl/snp_partition.v
    rtl/top/*.v
    tb/luxor_snp_tb.sv
)

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -j "$THREADS" \
        --top-module luxor_snp_tb --Mdir "$OUT"/obj -o bench -Itb "${sources[@]}" \
        > "$OUT"/build.log 2>&1; then
    grep -i "error" "$OUT"/build.log | head -20
    echo "FAIL order-fifo: Verilator could not build the bench (see $OUT/build.log)"
    exit 1
fi

# backpressure fills the order FIFO; cut_depth3 is the standstill cut of a stalled input,
# whose vectors expect three snapshot buffers a partition
if [ "$DEPTH" != 3 ]; then
    echo "FAIL order-fifo: the cut_depth3 vectors expect SNAPSHOT_DEPTH 3, not $DEPTH"
    exit 1
fi
for test in backpressure cut_depth3; do
    log="$OUT"/$test.log
    timeout 120 "$OUT"/obj/bench +test=$test +snapshot_depth="$DEPTH" +period_ns=7.142 > "$log" 2>&1
    status=$?
    grep -E "^(order FIFO filled|FIGURE|BENCH|memory BIST)" "$log"
    if [ $status -ne 0 ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" \
            || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        echo "FAIL order-fifo: $test with SNAPSHOT_DEPTH $DEPTH (see $log)"
        exit 1
    fi
    if [ $test = backpressure ] \
            && ! grep -q "^order FIFO filled: $((4 * DEPTH + 1)) snapshots in flight" "$log"; then
        echo "FAIL order-fifo: $test with SNAPSHOT_DEPTH $DEPTH did not fill the order FIFO (see $log)"
        exit 1
    fi
done
echo "PASS order-fifo: SNAPSHOT_DEPTH $DEPTH, $((4 * DEPTH + 1)) order FIFO entries, standstill cut of a stalled input"
