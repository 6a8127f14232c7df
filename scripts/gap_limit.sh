#!/bin/bash
# ============================================================================
# gap_limit.sh: build and run the gap limit testbench
# ============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/gap_limit}
# A copy of older RTL can stand in for rtl/
RTL_DIR=${RTL_DIR:-$ROOT/rtl}

if [ ! -f "$RTL_DIR/dcr_top.v" ]; then
    echo "gap_limit.sh: FAIL, no dcr_top.v in $RTL_DIR"
    exit 1
fi
RTL_DIR=$(cd "$RTL_DIR" && pwd)
echo "gap_limit.sh: RTL $RTL_DIR"

if [ -z "${PDK_ROOT:-}" ]; then
    echo "gap_limit.sh: FAIL, PDK_ROOT is not set"
    exit 1
fi
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$BUILD_DIR"
BUILD_DIR=$(cd "$BUILD_DIR" && pwd)
rm -f "$BUILD_DIR/obj/Vdcr_gap_limit_tb"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The kit's clock gate model does not build in Verilator, so the functional
# one in tb/ stands in for it, as in the system bench
start=$(date +%s.%N)
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module dcr_gap_limit_tb \
    --Mdir "$BUILD_DIR/obj" \
    "$RTL_DIR"/*.v \
    "$SRAM"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$ROOT"/tb/sg13g2_slgcp_1.v \
    "$ROOT"/model/dcr_model_pkg.sv \
    "$ROOT"/verif/dcr_quad_checks.sv \
    "$ROOT"/verif/dcr_gap_limit_tb.sv \
    > "$BUILD_DIR/build.log" 2>&1
status=$?
end=$(date +%s.%N)
if [ $status -ne 0 ] || [ ! -x "$BUILD_DIR/obj/Vdcr_gap_limit_tb" ]; then
    grep -m 20 '%Error' "$BUILD_DIR/build.log"
    echo "gap_limit.sh: FAIL, build failed, see $BUILD_DIR/build.log"
    exit 1
fi
awk -v start="$start" -v end="$end" 'BEGIN { printf "gap_limit.sh: build %.1f s\n", end - start }'

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The bench has its own watchdog in simulated time; the timeout catches a
# run that stops advancing it
start=$(date +%s.%N)
timeout 300 "$BUILD_DIR/obj/Vdcr_gap_limit_tb" > "$BUILD_DIR/run.log" 2>&1
status=$?
end=$(date +%s.%N)
grep -v '^- ' "$BUILD_DIR/run.log"
sed -n 's/^- Verilator: \(.*walltime.*\)/gap_limit.sh: \1/p' "$BUILD_DIR/run.log"
awk -v start="$start" -v end="$end" 'BEGIN { printf "gap_limit.sh: run %.1f s\n", end - start }'

last=$(grep -v '^- ' "$BUILD_DIR/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "gap_limit.sh: FAIL"
    exit 1
fi

# The quad's assertions must have been bound, or the run checked less than
# it reports
if [ "$(grep -c 'raster pipeline checks active' "$BUILD_DIR/run.log")" -ne 4 ]; then
    echo "gap_limit.sh: FAIL, the quads' assertions were not bound"
    exit 1
fi
echo "gap_limit.sh: PASS"
