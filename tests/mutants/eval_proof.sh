#!/usr/bin/env bash
# ============================================================================
# eval_proof.sh : evaluator mutant proved equal by the open prover
# ============================================================================
# Usage: eval_proof.sh NAME [pass|fail]. The proof passes when the prover
# ends with the verdict asked for: pass for a mutant, fail for a bad input.
# A time-out or any other end fails.
set -euo pipefail

cd "$(dirname "$0")/../.."
name="$1"
want="${2:-pass}"
work="$(realpath -m "${PROOF_BUILD:-build}/eval_proof/$name")"
rm -rf "$work"
mkdir -p "$work"

python3 tests/mutants/apply.py "$name" "$work/copy" > /dev/null
sed 's/^module wmr_eval$/module wmr_eval_mutant/' "$work/copy/wmr_eval.sv" > "$work/wmr_eval_mutant.sv"
grep -q '^module wmr_eval_mutant$' "$work/wmr_eval_mutant.sv"

# the sby file names project files from the root; the prover runs in work
sed -e "s|^rtl/|$PWD/rtl/|" -e "s|^tb/|$PWD/tb/|" -e "s|^tests/|$PWD/tests/|" \
    -e "s|^wmr_eval_mutant.sv|$work/wmr_eval_mutant.sv|" \
    tests/mutants/eval_proof.sby > "$work/proof.sby"

status=0
(cd "$work" && timeout "${PROOF_WALL_S:-3600}" sby -f proof.sby > sby.log 2>&1) || status=$?
verdict=$( (grep -o 'DONE ([A-Z]*' "$work/sby.log" || true) | tail -n 1 | sed 's/DONE (//')
echo "$name: prover verdict ${verdict:-none}, exit $status"
[ "$want" = pass ] && [ "$verdict" = PASS ] && exit 0
[ "$want" = fail ] && [ "$verdict" = FAIL ] && exit 0
exit 1
