#!/bin/bash
# ============================================================================
# close_latency.sh: build and run the quad close latency harness
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/close_latency}
# The quad's own lookahead unless one is given
if [ -z "${LOOKAHEAD:-}" ]; then
    LOOKAHEAD=$(sed -n 's/^ *parameter LOOKAHEAD *= *\([0-9]\+\).*/\1/p' "$ROOT/rtl/dcr_quad.v")
    if [ -z "$LOOKAHEAD" ]; then
        echo "close_latency.sh: no LOOKAHEAD parameter in rtl/dcr_quad.v" >&2
        exit 1
    fi
fi
echo "close_latency.sh: LOOKAHEAD $LOOKAHEAD"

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
    "$ROOT"/rtl/dcr_quad*.v \
    "$ROOT"/rtl/dcr_list_bank.v \
    "$ROOT"/rtl/dcr_tile_ram.v \
    "$ROOT"/rtl/dcr_sync.v \
    "$ROOT"/rtl/dcr_clock_gate.v \
    "$SRAM"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$CELLS"/sg13g2_udp.v \
    "$CELLS"/sg13g2_stdcell.v \
    > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 1; }

"$BUILD_DIR/obj/Vdcr_quad_latency_tb" | tee "$BUILD_DIR/run.log"
