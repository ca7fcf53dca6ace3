#!/bin/sh
# The ECO's rounds, each in an OpenROAD session of its own, with the routed database of each round
# extracted in a session between them. The arguments are the OpenROAD command line.
set -eu

status_file=$FLOW_BUILD/reports/eco_status.txt
round=1
while :; do
  if ! env ECO_ROUND=$round sh flow/run.sh eco_$round "$@" flow/eco.tcl; then
    if [ "$(cat "$status_file")" != routing ]; then
      exit 1
    fi
    echo "eco: round $round, the incremental route stopped, so every net is routed again"
    env ECO_ROUND=$round ECO_ROUTE_ALL=1 sh flow/run.sh eco_${round}_all "$@" flow/eco.tcl
  fi
  if [ "$(cat "$status_file")" = filled ]; then
    break
  fi
  env EXTRACT_STAGE=eco_$round sh flow/run.sh extract_eco_$round "$@" flow/extract.tcl
  round=$((round + 1))
done
