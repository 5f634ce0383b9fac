#!/usr/bin/env bash
# ============================================================================
# ci.sh : runs the landing checks and counts their results
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
result_dir=$log_dir/results
rm -rf "$result_dir"
mkdir -p "$result_dir"
started=$SECONDS

# ----------------------------------------------------------------------------
# Cores and memory
# ----------------------------------------------------------------------------
# Steps run side by side while their cores and memory fit the machine.  Each
# step states what it holds: the flow its THREADS (tools/tools.mk), a sign-off
# run the cores it is given with -j, and the peak memory measured in a
# clean-clone run.
CI_CORES=${CI_CORES:-$(nproc)}
CI_MEMORY_GB=${CI_MEMORY_GB:-$(($(awk '/^MemTotal:/ { print int($2 / 1048576) }' /proc/meminfo) - 4))}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# add NAME CORES MEMORY_GB "AFTER ..." PENDING_KEY COMMAND
# COMMAND is run by eval with $cores set.  PENDING_KEY is - for a step whose
# failure always fails CI; for an own check it is its key in signoff/pending.
# A step starts once every step that it comes after has ended, whatever its
# verdict, so that each failing step still shows its own log.  The list is in
# order of priority, longest chain first.
layout_checks=placement,macros,grid,routing,slack,sdc,constrained,exceptions

order=()
declare -A step_cores step_memory step_after step_key step_command
add() {
    local name=$1
    order+=("$name")
    step_cores[$name]=$(($2 < CI_CORES ? $2 : CI_CORES))
    step_memory[$name]=$(($3 < CI_MEMORY_GB ? $3 : CI_MEMORY_GB))
    step_after[$name]=$4
    step_key[$name]=$5
    step_command[$name]=$6
}

# The make steps that visit a level's stages run one after another: each
# rewrites the stages' signature files, which another make must not read
# half written.

# Flow at full size, layout and slack of the routed levels.  An illegal
# macro, an unconnected supply, an unrouted net, a router violation, negative
# slack, an unconstrained endpoint or a constraint that matches nothing fails
# here unless signoff/pending lists it.
add tile_flow        8  3 ""                         - 'make tile-ci tile-gds tile-views'
add top_flow         8  4 "tile_flow"                - 'make top-ci top-gds'

# The make steps after the top's flow form one chain, each after the one
# before, since each make visits stages that the one before visits.  The
# chain holds at most four cores, beside the two layout runs (7 and 4
# cores), and is listed ahead of them, so that it starts as soon as the top's
# flow ends.  Listed after them, with 6 cores stated for the early runs, its
# steps waited for cores until the layout runs ended, and a clean-clone run
# took 31 minutes.  The chain's ECO and early steps each run several jobs
# in one make, and state four cores all the same, so that they never wait.

# Own checks across the levels.  The first makes both levels' parasitics,
# which the second reads.
add flat_timing      4  3 "top_flow"                 flat_timing       'make flat-timing'
add level_skew       4  3 "flat_timing"              clock_skew_levels 'make level-skew'

# Release 1.1's ECO stage on the routed top, release 1.2's timing ECO on
# release 1.0's routed tile, and release 1.2's top, placed and routed again
# at 625 ps on the grade tile's views, each with the proof of its routed
# netlist, in one make that builds them side by side.  Their final stages
# fail on router violations and wiring faults that signoff/pending does not
# list (flow/lib/route_gate.tcl).  The release 1.1 ECO's proof runs on one
# core for most of its time, the grade tile's session takes about a minute
# and the grade top's about six.
add eco_flows        4  6 "level_skew eco1_function" - 'make -j 3 wmr_eco1-final wmr_eco1-gds wmr_eco1-equiv wmr_tile_1600-final wmr_tile_1600-gds wmr_tile_1600-views wmr_tile_1600-equiv wmr_1600-final wmr_1600-gds wmr_1600-equiv'

# The early sign-off runs of the four levels run side by side in one make,
# which visits their stages once; one after the other they took 10 minutes.
add early_runs       4  8 "eco_flows"                - 'make -j 4 tile-early top-early wmr_tile_1600-early wmr_1600-early EARLY_JOBS=$((cores / 4))'

# Own checks of release 1.2 (the grade's top on the grade's tile) and of
# release 1.1's ECO (on release 1.0's tile), on their routed netlists and
# parasitics.  Their parasitics and the patched sources are made on the way,
# so these makes stay in the chain.
add flat_timing_wmr_1600 4 3 "early_runs"            flat_timing_wmr_1600       'make flat-timing TOP_LEVEL=wmr_1600'
add level_skew_wmr_1600  4 3 "flat_timing_wmr_1600"  clock_skew_levels_wmr_1600 'make level-skew TOP_LEVEL=wmr_1600'
add flat_timing_wmr_eco1 4 3 "level_skew_wmr_1600"   flat_timing_wmr_eco1       'make flat-timing TOP_LEVEL=wmr_eco1'
add level_skew_wmr_eco1  4 3 "flat_timing_wmr_eco1"  clock_skew_levels_wmr_eco1 'make level-skew TOP_LEVEL=wmr_eco1'
add latency_tile_1600    4 2 "level_skew_wmr_eco1"   - 'make latency-tile TILE_LEVEL=wmr_tile_1600'
add latency_wmr_1600     4 3 "latency_tile_1600"     - 'make latency-top TOP_LEVEL=wmr_1600 TILE_LEVEL=wmr_tile_1600'
add latency_wmr_eco1     4 3 "latency_wmr_1600"      - 'make latency-top TOP_LEVEL=wmr_eco1'

add top_layout       7 22 "top_flow"                 - 'signoff run signoff/wmr.toml --only $layout_checks --out build/signoff/ci_top_layout -j $cores'
add tile_layout      4 13 "tile_flow"                - 'signoff run signoff/wmr_tile.toml --only $layout_checks --out build/signoff/ci_tile_layout -j $cores'

# The same layout checks on release 1.2's tile and top and on release 1.1's
# ECO, once the make that builds them has ended
add grade_tile_layout 4 13 "eco_flows"               - 'signoff run signoff/wmr_tile_1600.toml --only $layout_checks --out build/signoff/ci_tile_1600_layout -j $cores'
add grade_top_layout  7 22 "eco_flows"               - 'signoff run signoff/wmr_1600.toml --only $layout_checks --out build/signoff/ci_1600_layout -j $cores'
add eco1_layout       7 22 "eco_flows"               - 'signoff run signoff/wmr_eco1.toml --only $layout_checks --out build/signoff/ci_eco1_layout -j $cores'

# Model and function, which need only the sources
add tile_function    4  4 ""                         - 'signoff run signoff/wmr_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile_function -j $cores'
add top_function     3  3 ""                         - 'signoff run signoff/wmr.toml --only lock,design,bench --out build/signoff/ci_top_function -j $cores'
add eco1_function    3  3 ""                         - 'make eco1-src && signoff run signoff/wmr_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1_function -j $cores'
add grade_tile_function 3 3 "eco1_function"         - 'signoff run signoff/wmr_tile_1600.toml --only lock,design,bench --out build/signoff/ci_tile_1600_function -j $cores'
add grade_top_function  3 3 "eco1_function"         - 'signoff run signoff/wmr_1600.toml --only lock,design,bench --out build/signoff/ci_1600_function -j $cores'
add model_tests      1  1 ""                         - 'python3 -m pytest -q model/tests'
add xprop            2  1 ""                         - 'make xprop'
add wire_rings_selftest 1 1 ""                       - 'make wire-rings-selftest'

# Own simulations of the netlists
add scan_shift_tile  2  2 "tile_flow"                - 'make scan-shift-tile'
add latency_tile     4  2 "tile_flow"                - 'make latency-tile'
add scan_shift_top   2  3 "top_flow"                 - 'make scan-shift-top'
add latency_top      4  3 "top_flow"                 - 'make latency-top'

# The grade's and the ECO's netlists, once the make that builds them has
# ended.  These makes read files and visit no stage.
add scan_shift_tile_1600 2 2 "eco_flows"             - 'make scan-shift-tile TILE_LEVEL=wmr_tile_1600'
add scan_shift_wmr_1600  2 3 "eco_flows"             - 'make scan-shift-top TOP_LEVEL=wmr_1600 TILE_LEVEL=wmr_tile_1600'
add scan_shift_wmr_eco1  2 3 "eco_flows"             - 'make scan-shift-top TOP_LEVEL=wmr_eco1'

# Floorplan targets: release 1.0's placed levels, release 1.2's routed tile
# and top, and release 1.1's routed ECO, with the settings and limits of
# each (make signoff checks the same).
add floorplan_check  1  1 "top_flow"                 - 'make floorplan-check'
add floorplan_check_wmr_1600 1 1 "eco_flows"         - 'make floorplan-check CHECK_STAGE=route TOP_LEVEL=wmr_1600'
add floorplan_check_wmr_eco1 1 1 "eco_flows"         - 'make floorplan-check CHECK_STAGE=route TOP_LEVEL=wmr_eco1 CHECK_LEVELS=wmr_eco1'

# The routing gate of the final stages, on copies of release 1.0's routed
# tile and top, clean and with three nets cut (scripts/route_gate.mk)
add route_gate_selftest 4 3 "top_flow"               - 'make route-gate-selftest'

declare -A skipped=()

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# An own check whose miss stands in signoff/pending under its key is counted
# as open, and one that passes while its row is still there fails, as the
# sign-off command treats its own rows.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending
}

# Each step's lines are printed whole when it ends, under a lock, so that
# steps that end together do not mix their lines.
report() {
    local name=$1 verdict=$2 text=$3
    echo "$verdict" > "$result_dir/$name"
    {
        flock 9
        printf '=== %s\n%s\n' "$name" "$text"
    } 9> "$log_dir/.print"
}

run_step() {
    local name=$1 cores=${step_cores[$1]} start=$SECONDS status verdict text
    local log=$log_dir/$name.log pending_key=${step_key[$1]}
    (eval "${step_command[$name]}") > "$log" 2>&1
    status=$?
    local seconds=$((SECONDS - start))
    if [[ $pending_key == - ]]; then
        if ((status == 0)); then
            verdict=passed text="    pass ($seconds s)"
        else
            verdict=failed text="    FAIL ($seconds s), last lines of $log:"$'\n'$(tail -n 25 "$log" | sed 's/^/    | /')
        fi
    elif ((status == 0)); then
        if listed "$pending_key"; then
            verdict=failed text="    FAIL ($seconds s): passes, but signoff/pending still lists $pending_key"
        else
            verdict=passed text="    pass ($seconds s)"
        fi
    elif listed "$pending_key"; then
        verdict=open text="    open ($seconds s), listed in signoff/pending as $pending_key; last lines:"$'\n'$(tail -n 8 "$log" | sed 's/^/    | /')
    else
        verdict=failed text="    FAIL ($seconds s), last lines of $log:"$'\n'$(tail -n 25 "$log" | sed 's/^/    | /')
    fi
    report "$name" "$verdict" "$text"
}

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
# Ready steps start in list order, each as soon as it fits, so that the
# steps of the longest chain take the cores that their predecessors free.
echo "ci: ${#order[@]} steps on $CI_CORES cores and $CI_MEMORY_GB GB"
free_cores=$CI_CORES
free_memory=$CI_MEMORY_GB
declare -A ended=() running_step=()
waiting=()
for name in "${order[@]}"; do
    if [[ -n ${skipped[$name]:-} ]]; then
        report "$name" skipped "    skipped: ${skipped[$name]}"
        ended[$name]=1
    else
        waiting+=("$name")
    fi
done

ready() {
    local before
    for before in ${step_after[$1]}; do
        [[ -n ${ended[$before]:-} ]] || return 1
    done
}

while ((${#waiting[@]} + ${#running_step[@]})); do
    still=()
    for name in "${waiting[@]}"; do
        if ready "$name" && ((${step_cores[$name]} <= free_cores && ${step_memory[$name]} <= free_memory)); then
            run_step "$name" &
            running_step[$!]=$name
            free_cores=$((free_cores - ${step_cores[$name]}))
            free_memory=$((free_memory - ${step_memory[$name]}))
        else
            still+=("$name")
        fi
    done
    waiting=("${still[@]}")
    ((${#running_step[@]})) || break
    wait -n -p finished
    name=${running_step[$finished]}
    unset "running_step[$finished]"
    ended[$name]=1
    free_cores=$((free_cores + ${step_cores[$name]}))
    free_memory=$((free_memory + ${step_memory[$name]}))
done

# A step left waiting here could never start, which fails it.
for name in "${waiting[@]}"; do
    report "$name" failed "    FAIL: never started, after ${step_after[$name]}"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
open=0
failures=()
skips=()
for name in "${order[@]}"; do
    verdict=$(cat "$result_dir/$name" 2>/dev/null || echo failed)
    case $verdict in
        passed)  passed=$((passed + 1)) ;;
        open)    open=$((open + 1)) ;;
        skipped) skips+=("$name") ;;
        *)       failed=$((failed + 1)); failures+=("$name") ;;
    esac
done

echo
if ((${#skips[@]})); then
    echo "skipped steps: ${skips[*]}"
fi
if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $(((SECONDS - started) / 60)) min $(((SECONDS - started) % 60)) s"
echo "ci: $passed passed, $failed failed, $open open"
((failed == 0))
