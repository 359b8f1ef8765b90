#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a pass/fail count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|SKIP)  |^SIGNOFF|^figures' "build/ci/$name.log" | sed 's/^/   /' || true
}

signoff_function() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants --out "build/signoff/ci_$1"
}

signoff_early() {
  signoff run "signoff/$1.toml" --early "$2" --out "build/signoff/ci_early_$1"
}

# function: specification models, unit benches, top bench, coverage and mutants at both levels
step model_tests make model-python
step unit_top bash tests/top_unit/run.sh
step unit_rob bash tests/rob/run.sh
step unit_port bash tests/port/run.sh
step function_rmg_port signoff_function rmg_port
step function_rmg_top signoff_function rmg_top

# flow: the port through global placement, then constraints and taps of every level
step flow_rmg_port make ci-flow
step early_rmg_port signoff_early rmg_port build/rmg_port/5_1_gpl.odb
step synth_rmg_top make synth-rmg_top
step early_rmg_top signoff_early rmg_top build/rmg_top/1_synth.v
step targets make ci-targets

echo
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
