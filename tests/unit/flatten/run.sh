#!/usr/bin/env bash
# ============================================================================
# run.sh : flattener unit testbench against the reference model
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."
work=build/unit/flatten
mkdir -p "$work"

# The model writes the expected records of each seed.
seeds="${*:-1 2 3}"
for seed in $seeds; do
    python3 tests/unit/flatten/flatten_case.py "$work/case_$seed" "$seed"
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_flatten -f tests/unit/flatten/files.f tests/unit/flatten/tb_flatten.sv \
    --Mdir "$work/obj" -o tb_flatten > "$work/build.log" 2>&1

status=0
for seed in $seeds; do
    log="$work/seed_$seed.log"
    "$work/obj/tb_flatten" "+case=$work/case_$seed" > "$log" 2>&1 || true
    if [ "$(grep -c '^BENCH PASS$' "$log")" = 1 ] && ! grep -q 'ERROR\|BENCH FAIL' "$log"; then
        echo "seed $seed: $(grep 'pass length' "$log" | tr '\n' ' ')passed"
    else
        echo "seed $seed: failed, see $log"
        status=1
    fi
done
exit $status
