#!/usr/bin/env bash
# Four-state reset check of luxor_snp in Icarus; run from the project root
set -uo pipefail

cd "$(dirname "$0")/.."
RTL=${RTL:-rtl}
OUT=${OUT:-build/xcheck}
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"

if ! command -v iverilog > /dev/null || [ ! -d "$SRAM" ]; then
    echo "FAIL xcheck: needs iverilog on PATH and the SRAM models under \$PDK_ROOT"
    exit 1
fi

# The kit standard-cell model does not compile in Icarus, so the clock gate uses a stand-in.
sources=(
    tests/xcheck/luxor_snp_xcheck.v
    tests/models/sg13g2_slgcp_1.v
    "$SRAM"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    "$SRAM"/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    "$SRAM"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    "$RTL"/common/*.v
    "$RTL"/partition/*.v
    "$RTL"/top/*.v
)

if ! iverilog -g2012 -DFUNCTIONAL -s luxor_snp_xcheck -o "$OUT"/luxor_snp_xcheck.vvp "${sources[@]}" \
        > "$OUT"/compile.log 2>&1; then
    grep -v "warning" "$OUT"/compile.log | head -20
    echo "FAIL xcheck: Icarus could not compile the design (see $OUT/compile.log)"
    exit 1
fi

timeout 120 vvp -n "$OUT"/luxor_snp_xcheck.vvp > "$OUT"/luxor_snp_xcheck.log 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$OUT"/luxor_snp_xcheck.log

if [ $status -ne 0 ] || grep -q "^FAIL" "$OUT"/luxor_snp_xcheck.log \
        || ! grep -q "^PASS luxor_snp_xcheck" "$OUT"/luxor_snp_xcheck.log; then
    echo "FAIL xcheck: unknown control output or incomplete run (see $OUT/luxor_snp_xcheck.log)"
    exit 1
fi
echo "PASS xcheck"
