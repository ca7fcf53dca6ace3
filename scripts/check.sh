#!/usr/bin/env bash
# The README's test command: the fast sign-off groups, the flow through global placement,
# the early sign-off on the placed database and the floorplan and scan target check.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

verdict() {
  # signoff exits 0 on PASS, OPEN and PARTIAL; a failed check that is not pending exits 1
  signoff run signoff/orthez_mcd.toml -j "$THREADS" "$@"
}

step function verdict --only lock,design,bench,mutants --out "$BUILD/signoff/ci-function"
step flow make -s place BUILD="$BUILD" THREADS="$THREADS"
step early verdict --early "$BUILD/orthez_mcd/3_place.odb" --out "$BUILD/signoff/ci-early"
step floorplan make -s check-floorplan BUILD="$BUILD"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
