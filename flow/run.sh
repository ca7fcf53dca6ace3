#!/bin/sh
# Runs one stage with its log in the build folder, and shows the log's end on failure. The stage's
# wall time and peak memory go to logs/STAGE.time.
set -u

stage=$1
shift
log=$FLOW_BUILD/logs/$stage.log
measure=$FLOW_BUILD/logs/$stage.time
mkdir -p "$FLOW_BUILD/logs" "$FLOW_BUILD/reports"
echo "flow: $stage, log in $log"
if [ -x /usr/bin/time ]; then
  set -- /usr/bin/time -f "$stage: wall %e s, peak %M KB" -o "$measure" "$@"
else
  echo "$stage: not measured, /usr/bin/time is missing" > "$measure"
fi
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "flow: $stage failed" >&2
  exit 1
fi
