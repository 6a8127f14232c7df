#!/bin/bash
# ============================================================================
# close_latency.sh: build and run the quad close latency harness
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/close_latency}
# A copy of older RTL can stand in for rtl/
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
# The quad's own lookahead unless one is given
if [ -z "${LOOKAHEAD:-}" ]; then
    LOOKAHEAD=$(sed -n 's/^ *parameter LOOKAHEAD *= *\([0-9]\+\).*/\1/p' "$RTL_DIR/dcr_quad.v")
    if [ -z "$LOOKAHEAD" ]; then
        echo "close_latency.sh: no LOOKAHEAD parameter in $RTL_DIR/dcr_quad.v" >&2
        exit 1
    fi
fi
echo "close_latency.sh: RTL $RTL_DIR, LOOKAHEAD $LOOKAHEAD"

: "${PDK_ROOT:?PDK_ROOT must point at the installed kit}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD_DIR"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --timescale 1ps/1ps \
    --top-module dcr_quad_latency_tb \
    -GLOOKAHEAD="$LOOKAHEAD" \
    --Mdir "$BUILD_DIR/obj" \
    "$ROOT"/tb/dcr_quad_latency_tb.sv \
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
    > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 1; }

"$BUILD_DIR/obj/Vdcr_quad_latency_tb" | tee "$BUILD_DIR/run.log"
