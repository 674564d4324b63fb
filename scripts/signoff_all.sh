#!/usr/bin/env bash
# Every level from its committed sources to GDS, the sign-off command on each, and the own checks.
# Each step runs whatever happens to the others; the tally closes the log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all

passed=0
failed=0
failures=""

# step NAME [STEP ...] -- COMMAND: a step whose earlier steps failed is not run, and counts as failed,
# so that no sign-off run or check reads a database that its stage did not finish cleanly
step() {
  local name=$1
  shift
  local blocked=""
  while [ "$1" != "--" ]; do
    case " $failures " in *" $1 "*) blocked="$blocked $1" ;; esac
    shift
  done
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if [ -n "$blocked" ]; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED: not run, since$blocked failed"
    return
  fi
  if "$@" > "build/signoff_all/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $((SECONDS - started)) s, last lines:"
    tail -25 "build/signoff_all/$name.log"
  fi
  grep -E "^SIGNOFF " "build/signoff_all/$name.log" | tail -1 || true
}

# step_beside NAME [STEP ...] -- COMMAND: the same, started in the background; join_steps waits for
# them and counts each as passed only if its own tally says so
beside=""
step_beside() {
  local name=$1
  beside="$beside $name"
  step "$@" > "build/signoff_all/$name.tally" 2>&1 &
}
join_steps() {
  wait
  local name
  for name in $beside; do
    cat "build/signoff_all/$name.tally"
    if grep -q "^--- $name passed" "build/signoff_all/$name.tally"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name"
    fi
  done
  beside=""
}

# Partition; its timing views take the parasitics of its sign-off run
step slice_gds -- make gds
step slice_signoff slice_gds -- make signoff-slice
step slice_views slice_gds -- make views

# Top, on the partition's views and GDS; beside its sign-off, the own checks that read only the
# layouts and netlists
step top_gds slice_views -- make top-gds
step_beside top_signoff top_gds -- make top-signoff
step_beside own_checks_layout top_gds -- make own-checks-layout
join_steps

# Own checks that read both levels' sign-off runs
step own_checks_signoff top_signoff -- make own-checks-signoff

# Hand-off folder for chip integration
step handoff top_gds -- make handoff

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
