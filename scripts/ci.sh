#!/usr/bin/env bash
# ============================================================================
# ci.sh : runs the landing checks and counts their results
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
open=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    | /'
    fi
}

# An own check whose miss stands in signoff/pending under its key is counted
# as open, and one that passes while its row is still there fails, as the
# sign-off command treats its own rows.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending
}

own_step() {
    local name=$1 key=$2
    shift 2
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        if listed "$key"; then
            failed=$((failed + 1))
            failures+=("$name")
            echo "    FAIL ($((SECONDS - start)) s): passes, but signoff/pending still lists $key"
        else
            passed=$((passed + 1))
            echo "    pass ($((SECONDS - start)) s)"
        fi
    elif listed "$key"; then
        open=$((open + 1))
        echo "    open ($((SECONDS - start)) s), listed in signoff/pending as $key; last lines:"
        tail -n 8 "$log_dir/$name.log" | sed 's/^/    | /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    | /'
    fi
}

# ----------------------------------------------------------------------------
# Model and function
# ----------------------------------------------------------------------------
step model_tests python3 -m pytest -q model/tests
step tile_function signoff run signoff/wmr_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile_function
step top_function signoff run signoff/wmr.toml --only lock,design,bench --out build/signoff/ci_top_function

# ----------------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------------
step tile_flow make tile-ci tile-gds tile-views
step top_flow make top-ci top-gds

# ----------------------------------------------------------------------------
# Layout and slack of the routed levels
# ----------------------------------------------------------------------------
# An illegal macro, an unconnected supply, an unrouted net, a router violation,
# negative slack, an unconstrained endpoint or a constraint that matches
# nothing fails here unless signoff/pending lists it.
step tile_layout signoff run signoff/wmr_tile.toml --only placement,macros,grid,routing,slack,sdc,constrained,exceptions --out build/signoff/ci_tile_layout
step top_layout signoff run signoff/wmr.toml --only placement,macros,grid,routing,slack,sdc,constrained,exceptions --out build/signoff/ci_top_layout

# ----------------------------------------------------------------------------
# Early sign-off and floorplan targets
# ----------------------------------------------------------------------------
step tile_early make tile-early
step top_early make top-early
step floorplan_check make floorplan-check

# ----------------------------------------------------------------------------
# Own simulations of the netlists
# ----------------------------------------------------------------------------
step xprop make xprop
step scan_shift_tile make scan-shift-tile
step scan_shift_top make scan-shift-top

# ----------------------------------------------------------------------------
# Own checks across the levels
# ----------------------------------------------------------------------------
own_step flat_timing flat_timing make flat-timing
own_step level_skew clock_skew_levels make level-skew
own_step latency_tile latency_routed make latency-tile
own_step latency_top latency_routed make latency-top

echo
if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed, $open open (listed in signoff/pending)"
((failed == 0))
