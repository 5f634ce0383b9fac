#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuilds both levels to GDS and signs them off
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/signoff_logs
mkdir -p "$log_dir"
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "    done ($((SECONDS - start)) s)"
    else
        failures+=("$name")
        echo "    FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    fi
    tail -n 4 "$log_dir/$name.log" | sed 's/^/    | /'
}

# ----------------------------------------------------------------------------
# Tile, then the top on the tile's views
# ----------------------------------------------------------------------------
# The top's levels check needs the tile's whole run on the same GDS, so the
# tile is signed off before the top is built on it.
step tile_build make tile-gds tile-views tile-equiv tile-spef
step tile_signoff signoff run signoff/wmr_tile.toml
step top_build make top-gds top-views top-equiv top-spef
step top_signoff signoff run signoff/wmr.toml

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# A miss that signoff/pending lists still prints FAIL here, and counts.
step floorplan_check make floorplan-check CHECK_STAGE=route
step stage_slack_tile make stage-slack LEVEL=wmr_tile STAGE=final
step stage_slack_top make stage-slack LEVEL=wmr STAGE=final
step slvt_share make slvt-share CHECK_STAGE=route
step xprop make xprop
step scan_shift_tile make scan-shift-tile
step scan_shift_top make scan-shift-top
step flat_timing make flat-timing
step level_skew make level-skew
step latency_tile make latency-tile
step latency_top make latency-top

# ----------------------------------------------------------------------------
# Hand-off views and their timing against the sign-off runs above
# ----------------------------------------------------------------------------
step handoff make handoff
step handoff_check make handoff-check

echo
if ((${#failures[@]})); then
    echo "signoff: failed steps: ${failures[*]}"
    exit 1
fi
echo "signoff: every step passed"
