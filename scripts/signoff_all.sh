#!/usr/bin/env bash
# Every level from its committed sources to GDS, the sign-off command on each, and the own checks.
# Each step runs whatever happens to the others; the tally closes the log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all

# Machine, tools and checkout, for the run record
echo "machine: $(lscpu | sed -n 's/^Model name: *//p'), $(nproc) CPUs, $(awk '/MemTotal/ {printf "%.1f GiB", $2 / 1048576}' /proc/meminfo) memory"
echo "tools: $(yosys -V | head -1); OpenROAD $(openroad -version 2>&1 | head -1); $(signoff --version 2>&1 | head -1)"
echo "checkout: $(git rev-parse --short HEAD)$(test -z "$(git status --porcelain)" || echo ', with uncommitted changes')"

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
# beside the hand-off folder for chip integration; then the own checks that read its views
step_beside own_checks_signoff top_signoff -- make own-checks-signoff
step_beside handoff top_gds -- make handoff
join_steps
step own_checks_handoff handoff -- make own-checks-handoff

# Every stage's outputs against release 1.1's release run; a stage that parts fails nothing here
step digests top_gds -- python3 scripts/stage_digests.py compare runs/release_1_2_digests.txt build
grep -h -E "^(DIFFERENT|digests:)" build/signoff_all/digests.log | head -5 || true

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
