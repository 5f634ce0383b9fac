#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuilds every release to GDS and signs it off
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/signoff_logs
mkdir -p "$log_dir"
failed_list=$log_dir/failed_steps
: >"$failed_list"

# Every sign-off run states its cores, so that a run repeats exactly and two
# runs side by side share the machine (SIGNOFF_JOBS, 8 unless set).
jobs=${SIGNOFF_JOBS:-8}
run() { signoff run -j "$jobs" "$@"; }

# A failed step is written to a file, since steps of a branch run in a
# subshell of their own.
report() {
    local name=$1 status=$2 seconds=$3
    if ((status == 0)); then
        echo "=== $name: done ($seconds s)"
    else
        echo "$name" >>"$failed_list"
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
group "tile_signoff run signoff/wmr_tile.toml" \
      "top_build make top-gds top-views top-equiv top-spef eco1-src wmr_eco1-gds wmr_eco1-views wmr_eco1-equiv wmr_eco1-spef"

# ----------------------------------------------------------------------------
# Release 1.0's top beside the grade's tile, then release 1.1's ECO
# ----------------------------------------------------------------------------
# One top-level run at a time: two side by side, with other work on the
# machine, ran out of memory in their mutant checks.  The grade's tile ECO
# starts from release 1.0's routed tile, and its top from release 1.1's RTL
# with release 1.0's pins, so that branch runs beside release 1.0's top
# sign-off: the tile ECO, then the tile's sign-off beside the grade top's
# layout.  The grade top's levels check needs the grade tile's whole run.
grade_branch() {
    step grade_tile_build make wmr_tile_1600-gds wmr_tile_1600-views wmr_tile_1600-equiv wmr_tile_1600-spef
    group "grade_tile_signoff run signoff/wmr_tile_1600.toml" \
          "grade_top_build make wmr_1600-gds wmr_1600-views wmr_1600-equiv wmr_1600-spef"
}
grade_branch &
grade_pid=$!
step top_signoff run signoff/wmr.toml
wait "$grade_pid"
step eco_signoff run signoff/wmr_eco1.toml
step grade_top_signoff run signoff/wmr_1600.toml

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

# Own checks of the grade at 625 ps
step floorplan_check_wmr_1600 make floorplan-check CHECK_STAGE=route TOP_LEVEL=wmr_1600
step slvt_share_wmr_1600 make slvt-share CHECK_STAGE=route TOP_LEVEL=wmr_1600
step stage_slack_wmr_tile_1600 make stage-slack LEVEL=wmr_tile_1600 STAGE=final
step stage_slack_wmr_1600 make stage-slack LEVEL=wmr_1600 STAGE=final
step xprop_wmr_1600 make xprop TOP_LEVEL=wmr_1600
step scan_shift_tile_1600 make scan-shift-tile TILE_LEVEL=wmr_tile_1600
step scan_shift_wmr_1600 make scan-shift-top TOP_LEVEL=wmr_1600 TILE_LEVEL=wmr_tile_1600
step flat_timing_wmr_1600 make flat-timing TOP_LEVEL=wmr_1600
step level_skew_wmr_1600 make level-skew TOP_LEVEL=wmr_1600
step latency_tile_1600 make latency-tile TILE_LEVEL=wmr_tile_1600
step latency_wmr_1600 make latency-top TOP_LEVEL=wmr_1600 TILE_LEVEL=wmr_tile_1600
step wire_rings_wmr_1600 make wire-rings WIRE_RINGS_DEF=build/wmr_1600/final.def \
  TILE_VIEWS=build/wmr_tile_1600/views WIRE_RINGS_REPORT=build/checks/wire_rings_wmr_1600.txt

# ----------------------------------------------------------------------------
# Hand-off views and their timing against the sign-off runs above
# ----------------------------------------------------------------------------
step handoff make handoff
step handoff_check make handoff-check

echo
if [[ -s $failed_list ]]; then
    echo "signoff: failed steps: $(tr '\n' ' ' <"$failed_list")"
    exit 1
fi
echo "signoff: every step passed"
