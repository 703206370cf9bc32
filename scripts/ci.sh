#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step, keep its log and count its result
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Check that a sign-off run ended with the verdict it may have
verdict() {
  local wanted=$1
  shift
  "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF $wanted"
}

# Start the bank flow through global placement in the background
( make bank-place > "$log_dir/bank_flow.log" 2>&1; echo $? > "$log_dir/bank_flow.rc" ) &
flow_pid=$!

# Function checks on the RTL and the bench
step lock signoff lock
step function verdict PARTIAL signoff run signoff/packer.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
step bank_design verdict PARTIAL signoff run signoff/bank.toml --only lock,design --out build/signoff/ci_bank_design
step eco_sources make eco-sources
step eco_function verdict PARTIAL signoff run signoff/packer_eco.toml -j 6 --only lock,design,bench --out build/signoff/ci_eco_function
step model python3 tests/test_packer_model.py
step bridge make bridge-bench
step eco_budget_misses tclsh tests/test_eco_budget_misses.tcl

# Top synthesis for its early constraint check
step packer_synth make packer-netlist
step packer_early verdict PARTIAL signoff run signoff/packer.toml --early build/packer/synth.v --out build/signoff/ci_packer_early

# Placed bank: constraints, taps, floorplan and scan targets
wait $flow_pid
flow_rc=$(cat "$log_dir/bank_flow.rc" 2>/dev/null || echo 1)
step bank_flow test "$flow_rc" -eq 0
step bank_early verdict PARTIAL signoff run signoff/bank.toml --early build/bank/results/asap7/bank/base/3_place.odb --out build/signoff/ci_bank_early
step floorplan make bank-check

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
