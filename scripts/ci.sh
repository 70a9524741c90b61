#!/bin/bash
# continuous integration steps; an own check that fails counts as open only where signoff/pending lists its key
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
export EQUIV_WALL_S="${EQUIV_WALL_S:-900}"
passed=0
failed=0
open=0

listed() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  elif listed "$name"; then
    echo "ci: $name failed, listed in signoff/pending: $(grep -E "^$name[[:space:]]" signoff/pending | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
    open=$((open + 1))
  else
    echo "ci: $name FAILED, see build/ci/$name.log"
    tail -n 20 "build/ci/$name.log"
    stage_log "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# A step runs in the background into build/ci/NAME.log and leaves its exit status in NAME.status; the
# results are recorded in a fixed order once every step has ended. Each later step starts as soon as the
# level it reads is built, so the slice's checks run beside the top's flow.
# the log of a flow stage that a step's make call left unfinished: its output file's name, less the
# extension, names the log beside it
stage_log() {
  local stage
  stage=$(grep -oE "\*\*\* \[[^]]*\] Error" "$1" | head -n 1 | sed -E 's/^\*\*\* \[[^:]*: *([^]]*)\] Error$/\1/')
  [ -n "$stage" ] || return 0
  for log in $(ls -t build/gpf_*/*.log build/gpf_*-eco/*.log 2>/dev/null | head -n 3); do
    echo "ci: last lines of $log"
    tail -n 15 "$log"
  done
}

start() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

# the SRAM macros' views that the configurations name, made once; later make calls leave them alone
make macro-views > build/ci/macro-views.log 2>&1
echo $? > build/ci/macro-views.status
keep_views="-o macro-views"

# function checks of both levels, beside the flow
for level in gpf_slice gpf_top; do
  start function-$level signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 3 \
    --out build/signoff/ci_$level
done

# every run of the testbench with its probes, which the sign-off bench cannot bind, at the C++
# optimization that keeps the build to minutes
start bench env MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" tb/bench.sh

# the lane's unit bench, and each mutant patch of tests/cases/mutants on the bench that its header names
start lane-bench make lane-bench
start mutant-tests env MUTANT_TEST_JOBS=2 scripts/mutant_tests.sh

# the late kit update from the installed kit, and its check's bad case
start kit make kit
kit_job=$!
start kit-bad make kit-bad

# the kit-update ECO's own checks must fail on their bad cases
start eco-bad sh -c 'for check in targets-bad-banned targets-bad-macros; do
  make $check > build/ci/$check.log 2>&1; echo $? > build/ci/$check.status; done'

# the slice at full size through detailed routing and the routed hold repair, then its own checks; a
# failed flow leaves the steps that read it unrun, since each of their make calls would run the failed
# stage again, side by side
make eco-gpf_slice > build/ci/route-gpf_slice.log 2>&1
echo $? > build/ci/route-gpf_slice.status
if [ "$(cat build/ci/route-gpf_slice.status)" -eq 0 ]; then
  start equiv-gpf_slice make equiv-gpf_slice
  start early-gpf_slice make $keep_views early-gpf_slice
  start slice-bad sh -c 'for check in check-floorplan-bad check-route-bad; do
    make $check > build/ci/$check.log 2>&1; echo $? > build/ci/$check.status; done'

  # the top on the slice's views, then its checks
  make eco-gpf_top > build/ci/route-gpf_top.log 2>&1
  echo $? > build/ci/route-gpf_top.status
fi
if [ -f build/ci/route-gpf_top.status ] && [ "$(cat build/ci/route-gpf_top.status)" -eq 0 ]; then
  # Both levels are finished ahead of the jobs that read them, since clock-report-bad and the kit update
  # need the finishing step too, and two make calls must never run one stage side by side.
  make finish-gpf_slice finish-gpf_top > build/ci/finish.log 2>&1
  echo $? > build/ci/finish.status

  start equiv-gpf_top sh -c 'make equiv-gpf_top; status=$?
    make equiv-bad > build/ci/equiv-bad.log 2>&1; echo $? > build/ci/equiv-bad.status; exit $status'
  start early-gpf_top make $keep_views early-gpf_top
  start top-checks sh -c 'for check in check-floorplan check-scan-bad scan-shift-cut scan-shift clock-report-bad; do
    make $check > build/ci/$check.log 2>&1; echo $? > build/ci/$check.status; done'
  start check-route make check-route
fi

# the chains of the routed levels and of the kit-update ECO, which is built once the kit is written
if [ -f build/ci/finish.status ] && [ "$(cat build/ci/finish.status)" -eq 0 ]; then
  start routed-chains sh -c 'for check in check-scan-final scan-shift-final scan-final-bad; do
    make $check > build/ci/$check.log 2>&1; echo $? > build/ci/$check.status; done'
  wait $kit_job
  if [ "$(cat build/ci/kit.status)" -eq 0 ]; then
    start eco-chains sh -c 'make eco-update-gpf_top > build/ci/eco-update.log 2>&1; echo $? > build/ci/eco-update.status
      [ "$(cat build/ci/eco-update.status)" -eq 0 ] || exit 1
      for check in check-scan-eco scan-shift-eco scan-eco-bad; do
        make $check > build/ci/$check.log 2>&1; echo $? > build/ci/$check.status; done'
  fi
fi

# the port rule on the synthesized levels, and its check's bad cases
start port-logic make targets-port-logic
start port-logic-bad make targets-bad-port-logic
wait

for name in macro-views route-gpf_slice route-gpf_top check-floorplan check-floorplan-bad check-scan-bad \
  check-route-bad scan-shift-cut clock-report-bad scan-shift finish check-scan-final scan-shift-final scan-final-bad \
  eco-update check-scan-eco scan-shift-eco scan-eco-bad early-gpf_slice early-gpf_top check-route \
  equiv-gpf_slice equiv-gpf_top equiv-bad kit kit-bad targets-bad-banned targets-bad-macros port-logic port-logic-bad function-gpf_slice function-gpf_top \
  bench lane-bench mutant-tests; do
  if [ -f "build/ci/$name.status" ]; then
    record "$name" "$(cat "build/ci/$name.status")"
  else
    echo "ci: $name did not run" > "build/ci/$name.log"
    record "$name" 1
  fi
  case $name in
    check-route) grep -E "^(FAIL|OPEN) " build/ci/check-route.log ;;
    check-floorplan|check-scan-final|check-scan-eco) grep -E "^OPEN " "build/ci/$name.log" ;;
    bench) grep -E "FIGURE gathers_per_cycle|^total run time|BENCH FAIL" "build/ci/$name.log" ;;
    mutant-tests) grep -E "MISS|mutants, " "build/ci/$name.log" ;;
    function-*) grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures" "build/ci/$name.log"
      grep -hE "^[0-9]+,[a-z]+,survived," build/signoff/ci_${name#function-}/mutants/mutants.csv 2>/dev/null ;;
  esac
done

echo "ci: $open open items listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
