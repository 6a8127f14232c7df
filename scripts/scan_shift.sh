#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: gate-level shift through every scan chain
# ============================================================================
#
# Usage: scripts/scan_shift.sh OUT_DIR NETLIST [NETLIST ...]
# The first netlist holds the top module, the others the modules it
# instantiates (the quad's, under dcr_top). The run fails when a chain is
# broken, a flip-flop other than a tied-off spare is on no chain, or a bit
# leaves a chain wrong or late.

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
    echo "usage: scripts/scan_shift.sh OUT_DIR NETLIST [NETLIST ...]"
    exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
    echo "scan_shift.sh: PDK_ROOT is not set"
    exit 1
fi

out=$1
shift
mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/scan_dut.vh "$out"/scan.vvp "$out"/run.log

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

tclsh scripts/scan_chains.tcl "$out" "$@" | tee "$out/chains.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    echo "scan_shift.sh: FAIL, chains not traced"
    exit 1
fi

chains=$(wc -l < "$out/chains.txt")
longest=$(awk 'BEGIN { n = 0 } $2 > n { n = $2 } END { print n }' "$out/chains.txt")
if [ "$chains" -lt 1 ] || [ "$longest" -lt 1 ]; then
    echo "scan_shift.sh: FAIL, no chain found"
    exit 1
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Icarus cannot read the kit's specify blocks, so a copy under the build
# folder drops them and the delayed_ nets that their timing checks drive.
# Flip-flop and latch outputs get 1 ns, so that the zero-delay clock buffers
# of the netlist cannot race a shifted bit into the next flip-flop.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/delayed_\([A-Za-z0-9_]*\)/\1/g' \
    -e 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), /\1buf #1 (\2, /' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_shift.v"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -s dcr_scan_tb -o "$out/scan.vvp" -I "$out" \
    -Pdcr_scan_tb.CHAINS="$chains" -Pdcr_scan_tb.LONGEST="$longest" \
    "$out/sg13g2_stdcell_shift.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram"/*core_behavioral*bm_bist*.v \
    "$@" tb/dcr_scan_tb.v > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$out/build.log"
    echo "scan_shift.sh: FAIL, bench not built"
    exit 1
fi

vvp -n "$out/scan.vvp" "+chains=$out/chains.txt" > "$out/run.log" 2>&1
grep -E '^chain|^SCAN' "$out/run.log"
if [ "$(grep '^SCAN' "$out/run.log" | tail -n 1)" = "SCAN PASS" ]; then
    echo "scan_shift.sh: PASS, $chains chains, longest $longest flip-flops"
    exit 0
fi
echo "scan_shift.sh: FAIL, see $out/run.log"
exit 1
