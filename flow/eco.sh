#!/bin/sh
# The ECO's rounds. Each round repairs in one OpenROAD session (flow/eco.tcl) and routes what it
# changed in another (flow/eco_route.tcl), and its routed database is extracted in a third before
# the next round. The arguments are the OpenROAD command line.
set -eu

reports=$FLOW_BUILD/reports
status_file=$reports/eco_status.txt
stop_retries=2

fail() {
  echo "eco: $*" >&2
  exit 1
}

# The router's stop at a pin without access point, DRT-1231, is retried with that pin's net unrouted
# too, at most twice a round. Any other stop of the routing session, or a third, leads to the
# fallbacks. The first routes every signal net again on the guides of the replayed round, the
# second from a new global route of every net. A stop of the second fails the stage.
route_round() {
  round=$1
  shift
  stops=$reports/eco_stopped_pins_$round.txt
  rm -f "$stops"
  attempt=0
  while :; do
    session=eco_route_${round}_$attempt
    if env ECO_ROUND=$round ECO_ROUTE=changed sh flow/run.sh "$session" "$@" flow/eco_route.tcl; then
      return 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$FLOW_BUILD/logs/$session.log" | head -n 1)
    if [ -z "$pin" ] || [ "$attempt" -ge "$stop_retries" ]; then
      break
    fi
    echo "eco: round $round, the router stopped at $pin without access point, so its net is routed again too"
    echo "$pin" >> "$stops"
    attempt=$((attempt + 1))
  done
  echo "eco: round $round, routing the changed nets failed (logs/$session.log), so every signal net is routed again on its guides"
  echo "eco: round $round, changed nets not routed, see logs/$session.log" >> "$reports/eco_summary.txt"
  if env ECO_ROUND=$round ECO_ROUTE=wires sh flow/run.sh eco_route_${round}_wires "$@" flow/eco_route.tcl; then
    return 0
  fi
  echo "eco: round $round, routing on the replayed guides failed (logs/eco_route_${round}_wires.log), so every net is routed again"
  echo "eco: round $round, signal nets not routed on the replayed guides, see logs/eco_route_${round}_wires.log" >> "$reports/eco_summary.txt"
  env ECO_ROUND=$round ECO_ROUTE=all sh flow/run.sh eco_route_${round}_all "$@" flow/eco_route.tcl ||
    fail "round $round, routing every net failed too, see logs/eco_route_${round}_all.log"
}

round=1
while :; do
  rm -f "$status_file"
  env ECO_ROUND=$round sh flow/run.sh eco_$round "$@" flow/eco.tcl ||
    fail "round $round, the repair session failed, see logs/eco_$round.log"
  status=$(cat "$status_file" 2>/dev/null || echo none)
  case $status in
    filled)
      break ;;
    swapped) ;;
    repaired)
      route_round $round "$@" ;;
    *)
      fail "round $round ended with status $status" ;;
  esac
  env EXTRACT_STAGE=eco_$round sh flow/run.sh extract_eco_$round "$@" flow/extract.tcl ||
    fail "round $round, extraction failed, see logs/extract_eco_$round.log"
  round=$((round + 1))
done
