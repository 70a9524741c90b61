#!/bin/bash
# builds the testbench with Verilator into build/bench/ and runs every entry of tb/bench_runs.txt
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p build/bench

files=$(grep -v '^\s*$' tb/bench_files.txt | sed "s#\$FLOW_HOME#$FLOW_HOME#")
verilator --binary --timing -j 4 -Wno-fatal -Werror-IMPLICIT --timescale 1ns/1ps --top-module gpf_tb \
  -Mdir build/bench/obj -o Vgpf_tb $files > build/bench/build.log 2>&1
if [ ! -x build/bench/obj/Vgpf_tb ]; then
  grep -E '%Error' build/bench/build.log | head -20
  echo "build failed, see build/bench/build.log"
  exit 1
fi

status=0
total_start=$(date +%s.%N)
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  build/bench/obj/Vgpf_tb $args +period_ns=0.909 > "build/bench/$name.log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "build/bench/$name.log" | tail -n 1)
  grep '^FIGURE' "build/bench/$name.log" | sed "s/^/  $name: /"
  printf '%-20s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "build/bench/$name.log"; then status=1; fi
done < tb/bench_runs.txt
printf 'total run time %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
