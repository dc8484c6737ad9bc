#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco.sh: ECO stage as a sequence of processes
# ----------------------------------------------------------------------
set -euo pipefail

build=build/expander
logs=$build/logs

run_step() {
  local log=$1
  local start
  start=$(date +%s)
  openroad -no_init -no_splash -exit -log "$logs/$log.log" flow/eco.tcl
  echo "eco: $log took $(( $(date +%s) - start )) s"
}

rm -f "$build"/eco_next.txt "$build"/eco_state.tcl "$build"/eco_round*_route.tcl "$build"/eco.odb

ECO_STEP=repair run_step eco_repair1
ECO_STEP=route ECO_ROUND=1 run_step eco_route1
ECO_STEP=check run_step eco_check1

# The check step writes the next step: done, or a second round to route
next=$(cat "$build/eco_next.txt")
case $next in
  done)
    ;;
  route)
    ECO_STEP=route ECO_ROUND=2 run_step eco_route2
    ECO_STEP=finish run_step eco_finish
    ;;
  *)
    echo "eco: unknown next step '$next'" >&2
    exit 1
    ;;
esac

if [ ! -f "$build/eco.odb" ]; then
  echo "eco: no eco.odb written" >&2
  exit 1
fi
