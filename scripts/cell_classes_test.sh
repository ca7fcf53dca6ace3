#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/orthez_mcd}
scratch=$build/classify_test
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

fail() {
  echo "classify-test: $*"
  failed=1
}

# a run that must fail and name mystery_cell_0 in its output
expect_failure() {
  local log=$1
  local pattern=$2
  local what=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ "$status" -eq 0 ]; then
    fail "$what passed"
  elif ! grep -q "$pattern" "$log"; then
    fail "$what failed without naming mystery_cell_0"
  fi
}

# the placed database passes and holds no hold or delay cell
echo "classify-test: classes of $build/place.odb"
make -s classify CLASSIFY_ODB="$build/place.odb" CLASSIFY_STAGE=place CLASSIFY_OUT="$scratch" > "$scratch/place.log" 2>&1
status=$?
cat "$scratch/place.log"
if [ "$status" -ne 0 ]; then
  fail "the placed database did not pass"
elif ! grep -Eq '^hold and delay cells +0 ' "$scratch/place.log"; then
  fail "the placed database shows hold or delay cells, or no count of them"
fi

# a copy with one cell of an unknown name must fail and name it
cat > "$scratch/mystery.tcl" <<EOF
read_db $build/place.odb
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] mystery_cell_0
write_db $scratch/mystery.odb
EOF
if ! openroad -exit -no_init -no_splash -threads 4 "$scratch/mystery.tcl" > "$scratch/mystery_copy.log" 2>&1; then
  cat "$scratch/mystery_copy.log"
  fail "no copy of the placed database with an unknown cell"
else
  echo "classify-test: classes of the copy with mystery_cell_0"
  expect_failure "$scratch/mystery.log" '^  mystery_cell_0 ' "the copy with an unknown cell" \
    make -s classify CLASSIFY_ODB="$scratch/mystery.odb" CLASSIFY_STAGE=mystery CLASSIFY_OUT="$scratch"
fi

# A power line of no class must fail. The same lines without it must pass, so that the failure
# is known to come from that line.
case=tests/cases/power_split_unclassified.tsv
printf '_000101_\tsynthesized_logic\t-\nhold0\thold_buffer\tcts data_input\n' > "$scratch/power_classes.tsv"
grep -v '^mystery_cell_0' "$case" > "$scratch/power_classified.tsv"
echo "classify-test: power split of the classified lines"
if ! python3 scripts/power_split.py "$scratch/power_classified.tsv" "$scratch/power_classes.tsv" \
    "$scratch/power_classified.txt"; then
  fail "the power split of classified lines failed"
fi
echo "classify-test: power split of $case"
expect_failure "$scratch/power.log" 'mystery_cell_0' "the power split with an unclassified instance" \
  python3 scripts/power_split.py "$case" "$scratch/power_classes.tsv" "$scratch/power_unclassified.txt"

if [ "$failed" -ne 0 ]; then
  echo "classify-test: FAILED"
  exit 1
fi
echo "classify-test: passed"
