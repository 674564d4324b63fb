#!/usr/bin/env bash
# Landing checks: each step runs whatever happens to the others, and the tally closes the log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $((SECONDS - started)) s, last lines:"
    tail -25 "build/ci/$name.log"
  fi
  grep -E "^SIGNOFF " "build/ci/$name.log" | tail -1 || true
}

# Reference model and its generated cases
step model_selftest python3 model/test_rel_model.py
step model_cases make -s tb-slice-check

# Benches, design files, coverage and mutants against the specification's limits
step signoff_slice signoff run signoff/rel_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/rel_slice.ci -j 8
step signoff_top signoff run signoff/rel_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/rel_top.ci -j 8

# Partition flow through global placement, floorplan targets, early sign-off
step flow_slice make -s ci

# Top constraints on its synthesized netlist
step early_top make -s top-signoff-early

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
