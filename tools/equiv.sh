#!/bin/sh
# sh tools/equiv.sh TOP SYNTH_NETLIST NETLIST STAGES WORK_DIR BLACKBOXES RTL_FILES...
set -e
top=$1
synth_netlist=$2
netlist=$3
stages=$4
work=$5
blackboxes=$6
shift 6

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)"
  done
done
for macro in fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64; do
  libs="$libs $lib_dir/$macro.lib"
done

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

box_flags=""
for box in $blackboxes; do
  box_flags="$box_flags --blackbox $box"
done
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done

# the scan chains exist only in the routed netlist, so their outputs leave every side; scan_en is held at 0 below
gatesyn ref --top "$top" $lib_flags $box_flags --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
drop_scan_out() {
  perl -0pe 's/(module\s+\S+?\s*\([^;]*?)\bscan_out,\s*/$1/s; s/(module\s+\S+?\s*\([^;]*?),\s*scan_out\b/$1/s; s/\boutput (\[\d+:0\] )?scan_out;/wire $1scan_out;/' \
    "$1" > "$2"
  if grep -q "output.* scan_out;" "$2"; then
    echo "equiv: scan_out is still an output of $2" >&2
    exit 1
  fi
}
drop_scan_out "$synth_netlist" "$work/in/synth.v"
drop_scan_out "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# a synchronizer with its clear tied off (rst_n at 1'b1) comes out of the reference as $adff with a
# constant ARST, while synthesis maps it to a plain flop. eqcheck leaves such registers open and runs out of
# budget, so they are rewritten as the $dff they are. Clears driven by a signal are left alone.
perl -0pi -e 's/\\\$adff  #\(\n    \.ARST_POLARITY\(1\x27h(\d)\),\n    \.ARST_VALUE\([^)]*\),\n(    \.CLK_POLARITY[^\n]*\n    \.WIDTH[^\n]*\n  \) \S+ \(\n)    \.ARST\(1\x27h(\d)\),\n/$1 ne $3 ? "\\\$dff  #(\n$2" : $&/ge' "$work/in/ref.v"

clocks="clk"
resets="rst_n: 0"
if grep -q "input hclk" "$work/in/net.v"; then
  clocks="clk, hclk"
  resets="rst_n: 0, hresetn: 0"
fi

common_keys() {
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"
  echo "threads: ${EQUIV_THREADS:-4}"
}

# rtl against the synthesized netlist: registers found through the stages, from the reset
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  common_keys
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "reset: {$resets}"
  echo "reset_cycles: 16"
  echo "unset_registers: fixed"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3000}"
  echo "report_json: rtl_report.json"
  echo "log_file: rtl.log"
} > "$work/rtl.yaml"

# synthesized against routed netlist, register by register: the layout keeps every instance name, and
# the tree builder's copies of a clock gate (clone_N_ and the gate's flattened name) pair with the gate
{
  echo "input_paths:"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  common_keys
  echo "registers: paired"
  if grep -q "^ *ICG[^ ]* clone_" "$work/in/net.v"; then
    echo "cloned_gates: allow"
  fi
  echo "report_json: layout_report.json"
  echo "log_file: layout.log"
} > "$work/layout.yaml"

# a failed job also gives the number of points found to differ, so that a fault can be told from a search
# that ran out of time; eqcheck can end a real fault as undecided (exit 2)
run_job() {
  status=0
  eqcheck --config "$1.yaml" || status=$?
  differ=$(python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
print(max(report["comparison"]["differences_found"], (report.get("diagnosis") or {}).get("failing_found", 0)))' \
    "$1_report.json" 2>/dev/null || echo 0)
  echo "equiv: $top $1: exit $status, $differ points differ"
  [ $status -eq 0 ] || exit $status
}

cd "$work"
start=$(date +%s)
run_job rtl
left=$(( ${EQUIV_WALL_S:-3000} - ($(date +%s) - start) ))
echo "budget_wall_s: $(( left > 60 ? left : 60 ))" >> layout.yaml
run_job layout
