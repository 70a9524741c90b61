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

# the late kit update from the installed kit, and its check's bad case
start kit make kit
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
  start equiv-gpf_top sh -c 'make equiv-gpf_top; status=$?
    make equiv-bad > build/ci/equiv-bad.log 2>&1; echo $? > build/ci/equiv-bad.status; exit $status'
  start early-gpf_top make $keep_views early-gpf_top
  start top-checks sh -c 'for check in check-floorplan check-scan-bad scan-shift-cut scan-shift clock-report-bad; do
    make $check > build/ci/$check.log 2>&1; echo $? > build/ci/$check.status; done'
  start check-route make check-route
fi

# the port rule on the synthesized levels, and its check's bad cases
start port-logic make targets-port-logic
start port-logic-bad make targets-bad-port-logic
wait

for name in macro-views route-gpf_slice route-gpf_top check-floorplan check-floorplan-bad check-scan-bad \
  check-route-bad scan-shift-cut clock-report-bad scan-shift early-gpf_slice early-gpf_top check-route \
  equiv-gpf_slice equiv-gpf_top equiv-bad kit kit-bad targets-bad-banned targets-bad-macros port-logic port-logic-bad function-gpf_slice function-gpf_top; do
  if [ -f "build/ci/$name.status" ]; then
    record "$name" "$(cat "build/ci/$name.status")"
  else
    echo "ci: $name did not run" > "build/ci/$name.log"
    record "$name" 1
  fi
  case $name in
    check-route) grep -E "^(FAIL|OPEN) " build/ci/check-route.log ;;
    check-floorplan) grep -E "^OPEN " build/ci/check-floorplan.log ;;
    function-*) grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures" "build/ci/$name.log"
      grep -hE "^[0-9]+,[a-z]+,survived," build/signoff/ci_${name#function-}/mutants/mutants.csv 2>/dev/null ;;
  esac
done

echo "ci: $open open items listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
