#!/usr/bin/env bash
# ============================================================================
# run.sh : register port unit testbench
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."
work=build/unit/regs
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_regs -f tests/unit/regs/files.f \
    --Mdir "$work/obj" -o tb_regs > "$work/build.log" 2>&1

status=0
for seed in ${*:-1 2 3}; do
    log="$work/seed_$seed.log"
    "$work/obj/tb_regs" "+seed=$seed" > "$log" 2>&1 || true
    if [ "$(grep -c '^BENCH PASS$' "$log")" = 1 ] && ! grep -q 'ERROR\|BENCH FAIL' "$log"; then
        echo "seed $seed: passed"
    else
        echo "seed $seed: failed, see $log"
        status=1
    fi
done
exit $status
