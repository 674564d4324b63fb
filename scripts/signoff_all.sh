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

# Partition; its timing views take the parasitics of its sign-off run
step slice_gds -- make gds
step slice_signoff slice_gds -- make signoff-slice
step slice_views slice_gds -- make views

# Top, on the partition's views and GDS
step top_gds slice_views -- make top-gds
step top_signoff top_gds -- make top-signoff

# Own checks on both levels
step own_checks top_gds -- make own-checks

# Hand-off folder for chip integration
step handoff top_gds -- make handoff

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
