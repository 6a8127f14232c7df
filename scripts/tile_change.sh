#!/bin/bash
# ============================================================================
# tile_change.sh: build and run the quad tile change harness
# ============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tile_change}
# A faulty copy of the RTL can stand in for rtl/
RTL_DIR=${RTL_DIR:-$ROOT/rtl}

if [ -z "${LOOKAHEAD:-}" ]; then
    LOOKAHEAD=$(sed -n 's/^ *parameter LOOKAHEAD *= *\([0-9]\+\).*/\1/p' "$RTL_DIR/dcr_quad.v")
    if [ -z "$LOOKAHEAD" ]; then
        echo "tile_change.sh: FAIL, no LOOKAHEAD parameter in $RTL_DIR/dcr_quad.v"
        exit 1
    fi
fi
echo "tile_change.sh: RTL $RTL_DIR, LOOKAHEAD $LOOKAHEAD"

if [ -z "${PDK_ROOT:-}" ]; then
    echo "tile_change.sh: FAIL, PDK_ROOT is not set"
    exit 1
fi
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD_DIR"
rm -f "$BUILD_DIR/obj/Vdcr_quad_tile_change_tb"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --timescale 1ps/1ps \
    --top-module dcr_quad_tile_change_tb \
    -GLOOKAHEAD="$LOOKAHEAD" \
    --Mdir "$BUILD_DIR/obj" \
    "$ROOT"/verif/dcr_quad_tile_change_tb.sv \
    "$ROOT"/verif/dcr_quad_checks.sv \
    "$RTL_DIR"/dcr_quad*.v \
    "$RTL_DIR"/dcr_list_bank.v \
    "$RTL_DIR"/dcr_tile_ram.v \
    "$RTL_DIR"/dcr_sync.v \
    "$RTL_DIR"/dcr_clock_gate.v \
    "$SRAM"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$CELLS"/sg13g2_udp.v \
    "$CELLS"/sg13g2_stdcell.v \
    > "$BUILD_DIR/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD_DIR/obj/Vdcr_quad_tile_change_tb" ]; then
    grep -m 20 '%Error' "$BUILD_DIR/build.log"
    echo "tile_change.sh: FAIL, build failed, see $BUILD_DIR/build.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

"$BUILD_DIR/obj/Vdcr_quad_tile_change_tb" > "$BUILD_DIR/run.log" 2>&1
status=$?
grep -v '^- ' "$BUILD_DIR/run.log"

if [ $status -ne 0 ] || ! grep -qx 'PASS' "$BUILD_DIR/run.log"; then
    echo "tile_change.sh: FAIL"
    exit 1
fi

# The quad's assertions must have been bound, or the run checked less than
# it reports
if ! grep -q 'raster pipeline checks active' "$BUILD_DIR/run.log"; then
    echo "tile_change.sh: FAIL, the quad's assertions were not bound"
    exit 1
fi
echo "tile_change.sh: PASS"
