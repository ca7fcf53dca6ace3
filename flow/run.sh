#!/bin/sh
# Runs one stage with its log in the build folder, and shows the log's end on failure.
set -u

stage=$1
shift
log=$FLOW_BUILD/logs/$stage.log
mkdir -p "$FLOW_BUILD/logs" "$FLOW_BUILD/reports"
echo "flow: $stage, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "flow: $stage failed" >&2
  exit 1
fi
