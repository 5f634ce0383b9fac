#!/usr/bin/env bash
# ============================================================================
# run.sh : evaluator unit testbench against the reference model
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."
work="${UNIT_BUILD:-build/unit}/eval"
mkdir -p "$work"

# EVAL_RTL names another copy of the evaluator, such as a mutated one.
eval_rtl="${EVAL_RTL:-rtl/wmr_eval.sv}"
files=$(sed "s|^rtl/wmr_eval.sv$|$eval_rtl|" tests/unit/eval/files.f)

seeds="${*:-1 2 3}"
for seed in $seeds; do
    python3 tests/unit/eval/eval_case.py "$work/case_$seed" "$seed"
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_eval $files --Mdir "$work/obj" -o tb_eval > "$work/build.log" 2>&1

status=0
for seed in $seeds; do
    log="$work/seed_$seed.log"
    "$work/obj/tb_eval" "+case=$work/case_$seed" "+seed=$seed" > "$log" 2>&1 || true
    if [ "$(grep -c '^BENCH PASS$' "$log")" = 1 ] && ! grep -q 'ERROR\|BENCH FAIL' "$log"; then
        echo "seed $seed: $(grep '^evaluator:' "$log"), passed"
    else
        echo "seed $seed: failed, see $log"
        status=1
    fi
done
exit $status
