#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh: model, unit, sign-off function and early flow checks
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.seconds
status=0
ci_start=$(date +%s)

# Run a named step with its log, and remember a failure
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "   passed ($name, $(( $(date +%s) - start )) s)"
  else
    echo "   FAILED ($name, $(( $(date +%s) - start )) s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
    status=1
  fi
}

# A step whose only failures are listed in tests/known_misses.txt passes,
# and the misses are printed
step_with_misses() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name"
  "$@" > "build/ci/$name.log" 2>&1 || true
  local listed failed found
  listed=$(awk -F '\t' -v step="$name" '$1 == step { print $2 }' tests/known_misses.txt)
  failed=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "build/ci/$name.log" | tail -n 1 | awk '{ print $3 }')
  found=0
  while IFS= read -r miss; do
    [ -n "$miss" ] || continue
    if grep -F "$miss" "build/ci/$name.log" | grep -q FAILED; then
      echo "   listed miss: $(grep -F "$miss" "build/ci/$name.log" | head -n 1)"
      found=$((found + 1))
    fi
  done <<< "$listed"
  if [ -n "$failed" ] && [ "$failed" -eq "$found" ]; then
    echo "   passed with $found listed misses ($name, $(( $(date +%s) - start )) s)"
  else
    echo "   FAILED ($name): ${failed:-no} failures, $found of them listed; see build/ci/$name.log"
    tail -n 30 "build/ci/$name.log"
    status=1
  fi
}

# A long step in the background, with its log and its run time
background() {
  local name=$1
  shift
  (
    start=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then code=0; else code=$?; fi
    echo $(( $(date +%s) - start )) > "build/ci/$name.seconds"
    exit "$code"
  ) &
}

collect() {
  local name=$1 pid=$2
  echo "== $name"
  if wait "$pid"; then
    echo "   passed ($name, $(cat "build/ci/$name.seconds") s)"
  else
    echo "   FAILED ($name), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
    status=1
  fi
}

# ======================================================================
# Long steps, started first
# ======================================================================

# The mutants take the longest, so the sign-off function checks start
# ahead of the flow and the unit checks
background signoff_function \
  signoff run signoff/expander.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function
function_pid=$!

# Flow through global placement with its checks and the early sign-off
# of the placed database, the checks side by side. Detailed placement,
# stitching and the netlist checks run in make signoff.
background flow make -k -j 4 ci-flow FLOW_THREADS=8
flow_pid=$!

# ======================================================================
# Model and vectors
# ======================================================================

step model      python3 -m pytest -q model/test_model.py
step vectors    python3 model/gen_cases.py --check

# ======================================================================
# Unit checks
# ======================================================================

step operators  python3 tests/operators/run_operator_tests.py --count 20000
step vertex     python3 tests/vertex/run_vertex_tests.py
step issue_rate python3 tests/vertex/run_issue_rate.py
step_with_misses mixed_kinds python3 tests/vertex/run_mixed_kinds.py
step_with_misses arcs_after_paths python3 tests/vertex/run_arcs_after_paths.py
step queue_depth python3 tests/vertex/count_write_waits.py
step input_side python3 tests/input_side/run_input_side.py
step packer     bash tests/packer/run.sh
step_with_misses arc bash tests/arc/run.sh
step_with_misses queued_circles python3 tests/arc/run_queued_circles.py
step arc_setup  python3 tests/arc_setup/run_setup_checks.py

# The listed survivors of the mutants check, each also on a copy that
# must fail
step survivors          python3 tests/survivors/run_survivor_checks.py
step survivors_negative python3 tests/survivors/run_survivor_checks.py --negative

# ======================================================================
# Bench with internal probes
# ======================================================================

# The clock-gate and parameter-order checks look inside the design, which
# the sign-off bench may not; each must also fire on its altered copy
step probes          bash tb/run_probes.sh
step probes_negative bash tb/run_probes.sh --negative

# ======================================================================
# Long steps, collected
# ======================================================================

collect signoff_function "$function_pid"
collect flow "$flow_pid"

echo "CI time $(( $(date +%s) - ci_start )) s"
if [ "$status" -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit "$status"
