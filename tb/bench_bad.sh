#!/bin/bash
# runs the testbench's bad cases on the bench that tb/bench.sh built: each must end in BENCH FAIL with its own message
set -u
cd "$(dirname "$0")/.."
bench=build/bench/obj/Vgpf_tb
if [ ! -x "$bench" ]; then
  echo "bench-bad: $bench is missing, run tb/bench.sh first"
  exit 1
fi

status=0
bad_case() {
  local name=$1
  local args=$2
  local pattern=$3
  local log=build/bench/bad_$name.log
  "$bench" $args +period_ns=0.909 > "$log" 2>&1
  if grep -v '^- ' "$log" | tail -n 1 | grep -q 'BENCH PASS'; then
    echo "bench-bad: $name passed"
    status=1
  elif ! grep -q "$pattern" "$log"; then
    echo "bench-bad: $name failed without its message ($pattern), see $log"
    status=1
  else
    echo "bench-bad: $name detected: $(grep -m 1 "$pattern" "$log")"
  fi
}

# an AR transfer of slice 0 counted twice, an expected AHB read inverted, the credit of the first active cycle
# withheld, no lag allowed to the status crossing
bad_case ledger "+test=latency +break=ledger" "read 2 times for 1 vertices"
bad_case ahb "+test=ahb_pipeline +break=ahb" "AHB step 1 (AHB_READ at 010): read"
bad_case first_credit "+test=first_cycle +break=first_credit" "sent no beat on the credit of its first active cycle"
bad_case status_lag "+test=busy_open +break=status_lag" "beyond the status lag"
exit $status
