#!/bin/sh
# sh tools/equiv.sh TOP NETLIST STAGES WORK_DIR BLACKBOXES RTL_FILES...
set -e
top=$1
netlist=$2
stages=$3
work=$4
blackboxes=$5
shift 5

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
# the scan chains exist only in the netlist, so their outputs leave both sides; scan_en is held at 0 below
gatesyn ref --top "$top" $lib_flags $box_flags --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
perl -0pe 's/(module \S+ \([^;]*?)\bscan_out,\s*/$1/s; s/(module \S+ \([^;]*?),\s*scan_out\b/$1/s; s/\boutput (\[\d+:0\] )?scan_out;/wire $1scan_out;/' \
  "$netlist" > "$work/in/net.v"
if grep -q "output.* scan_out;" "$work/in/net.v"; then
  echo "equiv: scan_out is still an output of the netlist copy" >&2
  exit 1
fi
cp -r "$stages" "$work/in/stages"

# a synchronizer with its clear tied off (rst_n at 1'b1) comes out of the reference as $adff with a
# constant ARST, while synthesis maps it to a plain flop. eqcheck leaves such registers open and runs out of
# budget, so they are rewritten as the $dff they are. Clears driven by a signal are left alone.
perl -0pi -e 's/\\\$adff  #\(\n    \.ARST_POLARITY\(1\x27h(\d)\),\n    \.ARST_VALUE\([^)]*\),\n(    \.CLK_POLARITY[^\n]*\n    \.WIDTH[^\n]*\n  \) \S+ \(\n)    \.ARST\(1\x27h(\d)\),\n/$1 ne $3 ? "\\\$dff  #(\n$2" : $&/ge' "$work/in/ref.v"

clocks="clk"
resets="rst_n: 0"
unset="fixed"
top_keys=""
if grep -q "input hclk" "$work/in/net.v"; then
  clocks="clk, hclk"
  resets="rst_n: 0, hresetn: 0"
fi
# at the top the tree builder's copies of clock gates (clone_N_ and the flattened name of the gate) pair with
# nothing in the reference, and 3,273 registers without a reset stay unknown after it
if [ -n "$blackboxes" ]; then
  unset="chosen_after_reset"
  top_keys="cloned_gates: allow"
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "reset: {$resets}"
  echo "reset_cycles: 16"
  echo "unset_registers: $unset"
  [ -z "$top_keys" ] || echo "$top_keys"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-8}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3000}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
