#!/usr/bin/env bash
# The listed-miss rule must fail on a pending list without the row, on a row under which nothing
# fails, and on a check that prints no verdict, each for its own reason, and must count a fault with
# its row as a listed miss.

set -uo pipefail
cd "$(dirname "$0")/.."
work=build/listed_miss_bad
mkdir -p "$work"
status=0

# $1 case name, $2 pending list, $3 expected message, then the check command
expect_fail() {
  local name=$1 pending=$2 message=$3
  shift 3
  python3 tests/listed_miss.py --pending "$pending" --key check-floorplan-slice --prefix check_floorplan -- "$@" \
    > "$work/$name.log" 2>&1
  local rc=$?
  if [ "$rc" -ne 1 ]; then
    echo "listed-miss-bad: $name gave exit $rc, not 1"; status=1
  elif ! grep -q "^listed miss: FAIL .*$message" "$work/$name.log"; then
    echo "listed-miss-bad: $name failed for another reason:"; tail -3 "$work/$name.log"; status=1
  else
    echo "listed-miss-bad: $name failed as it must: $(grep '^listed miss: FAIL' "$work/$name.log" | head -1)"
  fi
}

# Turn one SRAM of the placed slice, so that the floorplan check fails its orientation rule alone.
python3 flow/bad_floorplan.py build/slice/placed.def turned-sram "$work/turned.def" || exit 1
check=(make --no-print-directory -s check-floorplan-slice SLICE_CHECK_DEF="$work/turned.def")

grep -v '^check-floorplan-slice:' signoff/pending > "$work/no_row.pending"
expect_fail no-row "$work/no_row.pending" "failing rules with no row" "${check[@]}"

{ cat "$work/no_row.pending"; echo "check-floorplan-slice:orientation  the turned bank"; \
  echo "check-floorplan-slice:aspect  a row under which nothing fails"; } > "$work/stale_row.pending"
expect_fail stale-row "$work/stale_row.pending" "rows under which nothing fails" "${check[@]}"

# With its row, the same fault counts as a listed miss.
{ cat "$work/no_row.pending"; echo "check-floorplan-slice:orientation  the turned bank"; } > "$work/listed.pending"
python3 tests/listed_miss.py --pending "$work/listed.pending" --key check-floorplan-slice --prefix check_floorplan -- \
  "${check[@]}" > "$work/listed.log" 2>&1
rc=$?
if [ "$rc" -eq 3 ]; then
  echo "listed-miss-bad: the listed fault counted as a listed miss, as it must"
else
  echo "listed-miss-bad: the listed fault gave exit $rc, not 3"; tail -3 "$work/listed.log"; status=1
fi

expect_fail no-verdict signoff/pending "no verdict line" python3 -c 'print("check_floorplan: PASS read: 1 components"); raise SystemExit(1)'

exit $status
