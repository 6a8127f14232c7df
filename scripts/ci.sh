#!/usr/bin/env bash
# ============================================================================
# ci.sh: integration steps, run side by side, with a summary
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci/logs
rm -rf build/ci
mkdir -p "$log_dir"

declare -A step_pid
declare -a step_order

start_step() {
    local name=$1
    shift
    ( "$@" ) >"$log_dir/$name.log" 2>&1 &
    step_pid[$name]=$!
    step_order+=("$name")
    echo "started $name"
}

# Function checks at both levels, each in its own folder, since a run
# empties its folder and the quad's bench runs at the level above
start_step signoff_quad  signoff run signoff/dcr_quad.toml -j 6 --out build/ci/signoff/dcr_quad --only lock,design,bench,coverage,mutants
start_step signoff_top   signoff run signoff/dcr_top.toml  -j 6 --out build/ci/signoff/dcr_top --only lock,design,bench,coverage,mutants

# Quad flow to global placement, then its early sign-off and floorplan check
start_step quad_flow     make ci-quad
# Top synthesis and its early sign-off
start_step top_early     make ci-top

# Own scripts: the bench with the quad's bound assertions, the harnesses
start_step bench         scripts/bench.sh
start_step close_latency scripts/close_latency.sh
start_step tile_change   make tile-change tile-change-defect
start_step xcheck        scripts/xcheck.sh
start_step gap_limit     make gap-limit gap-limit-release-1-1

passed=0
failed=0
for name in "${step_order[@]}"; do
    if wait "${step_pid[$name]}"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
    tail -n 15 "$log_dir/$name.log" | sed "s/^/    /"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
