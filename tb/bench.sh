#!/bin/bash
# builds the testbench with Verilator into build/bench/, or $BENCH_DIR, and runs every entry of tb/bench_runs.txt
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
bench_dir="${BENCH_DIR:-build/bench}"
mkdir -p "$bench_dir"

files=$(grep -v '^\s*$' tb/bench_files.txt | sed "s#\$FLOW_HOME#$FLOW_HOME#")
verilator --binary --timing -j 4 -Wno-fatal -Werror-IMPLICIT --timescale 1ns/1ps --top-module gpf_tb \
  -Mdir "$bench_dir"/obj -o Vgpf_tb $files > "$bench_dir"/build.log 2>&1
if [ ! -x "$bench_dir"/obj/Vgpf_tb ]; then
  grep -E '%Error' "$bench_dir"/build.log | head -20
  echo "build failed, see $bench_dir/build.log"
  exit 1
fi

status=0
total_start=$(date +%s.%N)
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  "$bench_dir"/obj/Vgpf_tb $args +period_ns=0.909 > "$bench_dir/$name.log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$bench_dir/$name.log" | tail -n 1)
  grep '^FIGURE' "$bench_dir/$name.log" | sed "s/^/  $name: /"
  printf '%-20s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$bench_dir/$name.log"; then status=1; fi
done < tb/bench_runs.txt
printf 'total run time %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
