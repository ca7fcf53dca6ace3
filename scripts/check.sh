#!/usr/bin/env bash
# make check, the README's test command, as CI runs it.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
mkdir -p "$BUILD/signoff"
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

# The bench, its mutants and the flow use separate cores, so they run side by side:
# four for the function checks, eight for the flow.
signoff run signoff/orthez_mcd.toml -j 4 --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function" \
  > "$BUILD/signoff/ci-function.log" 2>&1 &
function_job=$!

echo "== flow through placement"
make -s place
record flow $?

echo "== early sign-off"
signoff run signoff/orthez_mcd.toml -j 8 --early "$BUILD/orthez_mcd/place.odb" --out "$BUILD/signoff/ci-early"
record early $?

echo "== floorplan and scan targets"
make -s check-floorplan
record floorplan $?

echo "== slvt share"
make -s check-slvt
record slvt $?

echo "== scan shift through every chain of the placed database"
make -s scan-check SCAN_STAGE=place
record scan $?

echo "== cell classes of the placed database"
make -s classify-test
record classes $?

wait "$function_job"
status=$?
echo "== function groups"
cat "$BUILD/signoff/ci-function.log"
record function "$status"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
