#!/usr/bin/env bash
# ============================================================================
# bench.sh: build the system testbench with Verilator and run it
# ============================================================================
#
# Usage: scripts/bench.sh [TEST ...]    (default: every run of the bench)
#        scripts/bench.sh model         (self-test of the reference model)
# Output goes to build/tb/. The exit status is 1 if any run fails.

set -u
cd "$(dirname "$0")/.."

if [ -z "${PDK_ROOT:-}" ]; then
    echo "bench.sh: PDK_ROOT is not set" >&2
    exit 1
fi

out=build/tb
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=8.474

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload basic widths wrap overflow flush backpressure groups registers
           reset_acq reset_raster reset_reg)
fi

# ----------------------------------------------------------------------------
# Model self-test
# ----------------------------------------------------------------------------

if [ "${tests[0]}" = "model" ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
        --top-module dcr_model_tb -Mdir "$out/model_obj" \
        model/dcr_model_pkg.sv tb/dcr_model_tb.sv > "$out/model_build.log" 2>&1 \
        || { echo "bench.sh: model build failed, see $out/model_build.log"; exit 1; }
    "$out/model_obj/Vdcr_model_tb" | grep -v '^- '
    "$out/model_obj/Vdcr_model_tb" | grep -qx 'BENCH PASS'
    exit $?
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The kit's clock gate model does not build in Verilator, so the functional
# one in tb/ stands in for it here.
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -j 4 \
    --top-module dcr_tb -Mdir "$out/obj" -o Vdcr_tb \
    rtl/*.v \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram"/*core_behavioral*bm_bist*.v \
    tb/sg13g2_slgcp_1.v \
    model/dcr_model_pkg.sv \
    verif/dcr_quad_checks.sv \
    tb/dcr_tb.sv \
    > "$out/build.log" 2>&1
status=$?
end=$(date +%s.%N)
if [ $status -ne 0 ] || [ ! -x "$out/obj/Vdcr_tb" ]; then
    grep -m 20 '%Error' "$out/build.log"
    echo "bench.sh: build failed, see $out/build.log"
    exit 1
fi
printf 'build %.1f s\n' "$(echo "$end - $start" | bc)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
total=0
printf '%-14s %-6s %8s\n' run result seconds
for test in "${tests[@]}"; do
    log=$out/$test.log
    start=$(date +%s.%N)
    "$out/obj/Vdcr_tb" "+test=$test" "+period_ns=$period" > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    # A run without the quad's assertions bound counts as failed
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" &&
       grep -q 'raster pipeline checks active' "$log"; then
        result=pass
    else
        result=FAIL
        failed=1
    fi
    printf '%-14s %-6s %8.2f\n' "$test" "$result" "$seconds"
    grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf '%-14s %-6s %8.2f\n' total "" "$total"

exit $failed
