#!/bin/bash
# Each tests/cases/mutants/*.patch changes a copy of rtl/ the way one mutant of the sign-off draw does, or,
# where its name starts with gate_, as one fault of a power-saving enable that no draw holds. The
# bench that its header names is built on that copy and must fail with the header's message, or pass where
# the header says that the mutant survives, as signoff/pending lists it. A patch that does not apply, a bench
# that does not build and any other outcome are misses.
#
#   # bench: top +test=NAME | lane | slice +seed=N
#   # expect: text of the failure line, or: survives
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
out="${MUTANT_TEST_DIR:-build/mutant_tests}"
jobs="${MUTANT_TEST_JOBS:-3}"
run_limit_s="${MUTANT_TEST_RUN_S:-300}"
mkdir -p $out
rm -f $out/*.result

# file lists of the three benches, with rtl/ taken from the copy
bench_files() {
  local kind=$1
  case $kind in
    top) grep -v '^\s*$' tb/bench_files.txt | grep -v 'gpf_bench_probes' ;;
    lane) grep -v '^\s*$' tb/unit/lane_bench_files.txt ;;
    slice) grep -v '^\s*$' tb/bench_files.txt | grep -E '^(rtl/common|rtl/macro_models|rtl/slice|\$FLOW_HOME)/'
           echo tb/unit/gpf_slice_tb.sv ;;
    *) return 1 ;;
  esac
}

bench_top() {
  case $1 in
    top) echo gpf_tb ;;
    lane) echo gpf_lane_tb ;;
    slice) echo gpf_slice_tb ;;
  esac
}

one_mutant() {
  local patch=$1
  local name dir bench kind args expect files log last
  name=$(basename "$patch" .patch)
  dir=$out/$name
  bench=$(sed -n 's/^# bench: //p' "$patch" | head -n 1)
  expect=$(sed -n 's/^# expect: //p' "$patch" | head -n 1)
  kind=${bench%% *}
  args=""
  [ "$bench" != "$kind" ] && args=${bench#* }
  if [ -z "$bench" ] || [ -z "$expect" ] || ! bench_files "$kind" > /dev/null; then
    echo "mutant-tests: $name: MISS, the header names no known bench or no expected message"
    return 1
  fi
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! patch -s -p1 -d "$dir" < "$patch" > "$dir/patch.log" 2>&1; then
    echo "mutant-tests: $name: MISS, the patch does not apply (see $dir/patch.log)"
    return 1
  fi
  if cmp -s <(cat rtl/*/*.sv) <(cat "$dir"/rtl/*/*.sv); then
    echo "mutant-tests: $name: MISS, the patch leaves the RTL unchanged"
    return 1
  fi
  files=$(bench_files "$kind" | sed "s#^rtl/#$dir/rtl/#; s#\$FLOW_HOME#$FLOW_HOME#")
  # the lane bench runs with the RTL's assertions, as make lane-bench does; the others without, as sign-off
  assert=""
  [ "$kind" = lane ] && assert=--assert
  # the top bench's C++ takes half an hour at the default optimization and four minutes at -O0
  MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    verilator --binary --timing $assert -j 2 -Wno-fatal --timescale 1ns/1ps --top-module "$(bench_top "$kind")" \
      -Mdir "$dir/obj" -o bench $files > "$dir/build.log" 2>&1
  if [ ! -x "$dir/obj/bench" ]; then
    echo "mutant-tests: $name: MISS, the bench did not build (see $dir/build.log)"
    return 1
  fi
  log=$dir/run.log
  # shellcheck disable=SC2086
  timeout "$run_limit_s" "$dir/obj/bench" $args +period_ns=0.909 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    if [ "$expect" = survives ]; then
      echo "mutant-tests: $name: survives, as listed"
      return 0
    fi
    echo "mutant-tests: $name: MISS, the bench passes with the mutant in"
    return 1
  fi
  if [ "$expect" = survives ]; then
    echo "mutant-tests: $name: MISS, listed as surviving but the bench fails (last line: $last)"
    return 1
  fi
  if ! grep -qF -- "$expect" "$log"; then
    echo "mutant-tests: $name: MISS, the bench failed without the message '$expect' (last line: $last)"
    return 1
  fi
  echo "mutant-tests: $name: caught, $(grep -m 1 -F -- "$expect" "$log" | cut -c 1-160)"
}

# all patches, or those named on the command line
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(tests/cases/mutants/*.patch)
fi
if [ ! -e "${patches[0]}" ]; then
  echo "mutant-tests: no patch in tests/cases/mutants"
  exit 1
fi

# a few mutants at a time, each bench built on two threads
status=0
running=0
for patch in "${patches[@]}"; do
  one_mutant "$patch" > "$out/$(basename "$patch" .patch).result" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait
for patch in "${patches[@]}"; do
  result=$out/$(basename "$patch" .patch).result
  cat "$result"
  grep -qE ': (caught, |survives, as listed)' "$result" || status=1
done
results=$(for patch in "${patches[@]}"; do cat "$out/$(basename "$patch" .patch).result"; done)
echo "mutant-tests: ${#patches[@]} mutants, $(echo "$results" | grep -c ': caught, ') caught, $(echo "$results" | grep -c ': survives, as listed') listed as surviving, $(echo "$results" | grep -c ': MISS') missed"
exit $status
