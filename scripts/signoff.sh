#!/usr/bin/env bash
# make signoff: every result rebuilt from this checkout through GDS and the hand-off views, the
# sign-off command over all of it, and the project's own checks. Only SIGNOFF PASS with every own
# check passing signs the block off.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
FLOW_BUILD=${FLOW_BUILD:-$BUILD/orthez_mcd}
export FLOW_BUILD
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

echo "== flow to GDS and the hand-off views"
make -s final views final-image
record flow $?

echo "== sign-off command"
# SIGNOFF_FLAGS adds flags such as --release or --record to the sign-off command.
signoff run signoff/orthez_mcd.toml -j 8 ${SIGNOFF_FLAGS:-} -D build="$FLOW_BUILD" --out "$BUILD/signoff/full" \
  | tee "$BUILD/signoff/full.log"
grep -q "^SIGNOFF PASS" "$BUILD/signoff/full.log"
record signoff $?

echo "== scan shift through every chain"
make -s scan-check
record scan $?

echo "== four-state reset simulation"
make -s reset-check RESET_NETLIST="$FLOW_BUILD/final.v"
record reset $?

echo "== slvt share"
make -s check-slvt CHECK_ODB="$FLOW_BUILD/final.odb"
record slvt $?

echo "== floorplan, utilization and scan targets"
make -s check-floorplan
record floorplan $?

echo "== clock skew, insertion delay and port registers"
make -s check-clocks
record clocks $?

echo "== committed views against the GDS, the RTL and the feedthrough pin order"
make -s check-views
record views $?

echo "== cell classes at the clock tree stage, after global route and in the final database"
make -s classify CLASSIFY_STAGE=cts > /dev/null && make -s classify CLASSIFY_STAGE=grt > /dev/null && make -s classify
record classes $?

echo "== sign-off power by cell class"
make -s power-split
record power $?

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "signed off"
else
  echo "not signed off"
fi
[ "$failed" -eq 0 ]
