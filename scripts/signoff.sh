#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuilds both releases to GDS and signs them off
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/signoff_logs
mkdir -p "$log_dir"
failures=()

report() {
    local name=$1 status=$2 seconds=$3
    if ((status == 0)); then
        echo "=== $name: done ($seconds s)"
    else
        failures+=("$name")
        echo "=== $name: FAIL ($seconds s), last lines of $log_dir/$name.log:"
    fi
    tail -n 4 "$log_dir/$name.log" | sed 's/^/    | /'
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >"$log_dir/$name.log" 2>&1
    report "$name" $? $((SECONDS - start))
}

# Steps of one group run side by side, and the group ends when all have.
# Each entry is "NAME COMMAND...".
group() {
    local names=() pids=() starts=() entry index
    for entry in "$@"; do
        read -r -a words <<<"$entry"
        names+=("${words[0]}")
        starts+=("$SECONDS")
        "${words[@]:1}" >"$log_dir/${words[0]}.log" 2>&1 &
        pids+=($!)
    done
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}"
        report "${names[$index]}" $? $((SECONDS - starts[index]))
    done
}

# ----------------------------------------------------------------------------
# Release 1.0: the tile, then the top on the tile's views
# ----------------------------------------------------------------------------
# The tops' levels check needs the tile's whole run on the same GDS, so the
# tops are signed off after it.  The top's and the ECO's layouts are built
# meanwhile: the ECO starts from release 1.0's routed top.
step tile_build make tile-gds tile-views tile-equiv tile-spef
group "tile_signoff signoff run signoff/wmr_tile.toml" \
      "top_build make top-gds top-views top-equiv top-spef eco1-src wmr_eco1-gds wmr_eco1-views wmr_eco1-equiv wmr_eco1-spef"

# ----------------------------------------------------------------------------
# Release 1.0's top, then release 1.1's ECO
# ----------------------------------------------------------------------------
# One top-level run at a time: two side by side, with other work on the
# machine, ran out of memory in their mutant checks.
step top_signoff signoff run signoff/wmr.toml
step eco_signoff signoff run signoff/wmr_eco1.toml

# ----------------------------------------------------------------------------
# Own checks of both tops
# ----------------------------------------------------------------------------
# A miss that signoff/pending lists still prints FAIL here, and counts.
step floorplan_check make floorplan-check CHECK_STAGE=route
step stage_slack_tile make stage-slack LEVEL=wmr_tile STAGE=final
step slvt_share make slvt-share CHECK_STAGE=route
step scan_shift_tile make scan-shift-tile
step latency_tile make latency-tile
for top in wmr wmr_eco1; do
    step stage_slack_$top make stage-slack LEVEL=$top STAGE=final
    step xprop_$top make xprop TOP_LEVEL=$top
    step scan_shift_$top make scan-shift-top TOP_LEVEL=$top
    step flat_timing_$top make flat-timing TOP_LEVEL=$top
    step level_skew_$top make level-skew TOP_LEVEL=$top
    step latency_$top make latency-top TOP_LEVEL=$top
done
step floorplan_check_wmr_eco1 make floorplan-check CHECK_STAGE=route TOP_LEVEL=wmr_eco1 CHECK_LEVELS=wmr_eco1
step slvt_share_wmr_eco1 make slvt-share CHECK_STAGE=route TOP_LEVEL=wmr_eco1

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
