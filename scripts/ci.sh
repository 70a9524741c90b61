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
    failed=$((failed + 1))
  fi
}

# function checks of both levels, beside the flow, with the SRAM macros' views that the configurations name
make macro-views > build/ci/macro-views.log 2>&1
record macro-views $?
for level in gpf_slice gpf_top; do
  signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_$level \
    > build/ci/function-$level.log 2>&1 &
  eval "function_pid_$level=$!"
done

# the flow at full size through detailed routing and the routed hold repair at both levels, then the checks on it
make eco-gpf_slice eco-gpf_top > build/ci/route.log 2>&1
record route $?
make check-floorplan > build/ci/check-floorplan.log 2>&1
record check-floorplan $?
for check in check-floorplan-bad check-scan-bad check-route-bad scan-shift-cut; do
  make $check > build/ci/$check.log 2>&1
  record $check $?
done
make scan-shift > build/ci/scan-shift.log 2>&1
record scan-shift $?
for level in gpf_slice gpf_top; do
  make early-$level > build/ci/early-$level.log 2>&1
  record early-$level $?
done
make check-route > build/ci/check-route.log 2>&1
record check-route $?
grep -E "^(FAIL|OPEN) " build/ci/check-route.log
make targets-port-logic > build/ci/port-logic.log 2>&1
record port-logic $?
make targets-bad-port-logic > build/ci/port-logic-bad.log 2>&1
record port-logic-bad $?
for level in gpf_slice gpf_top; do
  make equiv-$level > build/ci/equiv-$level.log 2>&1
  record equiv-$level $?
done

for level in gpf_slice gpf_top; do
  eval "wait \$function_pid_$level"
  record function-$level $?
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures" build/ci/function-$level.log
done

echo "ci: $open open items listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
