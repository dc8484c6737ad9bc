#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh: model, unit, sign-off function and flow checks
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0

# Run a named step with its log, and remember a failure
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "   passed ($name)"
  else
    echo "   FAILED ($name), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
    status=1
  fi
}

# A step whose only failures are listed in tests/known_misses.txt passes,
# and the misses are printed
step_with_misses() {
  local name=$1
  shift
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
    echo "   passed with $found listed misses ($name)"
  else
    echo "   FAILED ($name): ${failed:-no} failures, $found of them listed; see build/ci/$name.log"
    tail -n 30 "build/ci/$name.log"
    status=1
  fi
}

# ======================================================================
# Flow through placement, in the background
# ======================================================================

flow() {
  make ci-flow
  make netlist-checks
  signoff run signoff/expander.toml -j 4 --early build/expander/synth.v --out build/signoff/ci_early_synth
  signoff run signoff/expander.toml -j 4 --early build/expander/place.odb --out build/signoff/ci_early_place
}
flow > build/ci/flow.log 2>&1 &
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
step input_side python3 tests/input_side/run_input_side.py
step packer     bash tests/packer/run.sh
step_with_misses arc bash tests/arc/run.sh
step arc_setup  python3 tests/arc_setup/run_setup_checks.py

# ======================================================================
# Sign-off: lock, design, bench and mutants
# ======================================================================

step signoff_function signoff run signoff/expander.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

echo "== flow (synthesis through stitching, netlist checks, early sign-off)"
if wait "$flow_pid"; then
  echo "   passed (flow)"
else
  echo "   FAILED (flow), last lines of build/ci/flow.log:"
  tail -n 40 build/ci/flow.log
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit "$status"
