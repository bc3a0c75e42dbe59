#!/usr/bin/env bash
# Project checks

set -uo pipefail
cd "$(dirname "$0")/.."
export HOME="${HOME:-/root}"
export TMPDIR=/tmp

passed=0
failed=0
listed=0
failures=()
misses=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  "$@"
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  elif [ "$status" -eq 3 ] && [ "${LISTED_STEP:-}" = "$name" ]; then
    # a failure whose every failing rule has a row in signoff/pending: printed and counted as a miss, not a pass
    listed=$((listed + 1))
    misses+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s, a listed miss (signoff/pending)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# The leaf share run's failure on a merge whose round-robin pointer falls back to input 0. It builds
# a bench of its own, so it starts here, beside the model and sign-off steps, and is judged after them.
mkdir -p build
make --no-print-directory bench-merge-reset > build/merge_reset.log 2>&1 &
merge_reset=$!
merge_reset_result() {
  wait "$merge_reset"
  local status=$?
  cat build/merge_reset.log
  return "$status"
}

# reference model and cases
step model python3 model/check.py

# RTL, bench and mutants at both levels, each in a folder of its own so that a whole run's folder is kept
step signoff-slice signoff run signoff/rtu_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_rtu_slice
step signoff-top signoff run signoff/rtu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_rtu

# the result of the merge fault started above
step merge-reset-bad merge_reset_result

# slice flow through placement, then equivalence of its netlist with the RTL
step flow-slice make synth stitch-slice
step placed-slice make check-placed-slice
step placed-bad make check-placed-bad
step reset-paths make check-reset-paths
step reset-paths-bad make check-reset-paths-bad
step equivalence make equivalence PLACED_DATABASE=build/slice/stitched.odb

# constraints and taps before routing, at both levels
step early-slice signoff run signoff/rtu_slice.toml --early build/slice/stitched.def --out build/signoff/early_rtu_slice
step early-top signoff run signoff/rtu.toml --early build/synth/rtu.v --out build/signoff/early_rtu

# OpenROAD's commands alone outside tools/, and the kit update's failure on a bad input
step commands make check-commands
step commands-bad make check-commands-bad
step kit-update-bad make kit-eco-bad

# floorplan and scan targets, and the check's own failure on a bad input
# A rule that fails counts as a listed miss only under a row of signoff/pending; the check itself is unchanged.
LISTED_STEP=floorplan step floorplan python3 tests/listed_miss.py --key check-floorplan-slice --prefix check_floorplan \
  -- make --no-print-directory check-floorplan-slice
step floorplan-bad make check-floorplan-bad
step listed-miss-bad bash tests/listed_miss_bad.sh

echo "failed steps: ${failures[*]:-none}"
echo "listed misses: ${misses[*]:-none}"
echo "$passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
