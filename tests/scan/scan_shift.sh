#!/bin/sh
# usage: scan_shift.sh LEVEL BUILD [cut] -- SIMULATOR COMMAND...
# SCAN_NETLIST names the netlist in each level's folder (place.v unless set), and SCAN_SUFFIX is added to
# the folders' names (BUILD/LEVEL-eco for the kit-update ECO). The chain tables are always the stitch's.
set -eu

level=$1
build=$2
shift 2
cut=0
if [ "$1" = cut ]; then
  cut=1
  shift
fi
[ "$1" = -- ] && shift

netlist_name=${SCAN_NETLIST:-place.v}
suffix=${SCAN_SUFFIX:-}
work=$build/$level$suffix/scan_shift_${netlist_name%.v}
[ $cut -eq 1 ] && work=${work}_cut
rm -rf "$work"
mkdir -p "$work/cells"

# Cell models: the kit ships them for RVT only, so the LVT and SLVT twins are renamed copies. Flops and latches
# get 20 ps from clock to output, so that no data can race a clock that passes gates and buffers without delay,
# as the clock tree of a routed netlist does. The placed slice also passes without it.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  if [ "${name#asap7sc7p5t_SEQ}" != "$name" ]; then
    sed -E 's/^([[:space:]]*)buf \((QN?), /\1buf #(0.02) (\2, /' "$file" > "$work/cells/$name.v"
  else
    cp "$file" "$work/cells/$name.v"
  fi
  for vt in L SL; do
    sed -E "s/_ASAP7_75t_R([^A-Za-z0-9_]|\$)/_ASAP7_75t_$vt\1/g" "$work/cells/$name.v" > "$work/cells/${name}_$vt.v"
  done
done
cp "$stdcell/empty.v" "$work/cells/empty.v"

# lengths from the stitch's tables, checked against the scan flops that each netlist holds
count_flops() {
  grep -cE '^[[:space:]]*SDF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$1"
}
lengths() {
  awk -F'\t' '!/^#/ {print $1, $5}' "$1"
}
sum_lengths() {
  lengths "$1" | awk '{total += $2} END {print total + 0}'
}

slice_table=$build/gpf_slice/scan_chains.tsv
slice_netlist=$build/gpf_slice$suffix/$netlist_name
netlist=$build/$level$suffix/$netlist_name
table=$build/$level/scan_chains.tsv
for file in "$slice_table" "$slice_netlist" "$netlist" "$table"; do
  [ -f "$file" ] || { echo "scan shift: $file missing"; exit 1; }
done

if [ "$(sum_lengths "$slice_table")" -ne "$(count_flops "$slice_netlist")" ]; then
  echo "scan shift: the slice's chains hold $(sum_lengths "$slice_table") flops, its netlist $(count_flops "$slice_netlist")"
  exit 1
fi
plusargs=""
if [ "$level" = gpf_top ]; then
  if [ "$(sum_lengths "$table")" -ne "$(count_flops "$netlist")" ]; then
    echo "scan shift: the top's chains hold $(sum_lengths "$table") flops, its netlist $(count_flops "$netlist")"
    exit 1
  fi
  for slice in 0 1 2 3; do
    plusargs="$plusargs $(lengths "$slice_table" | awk -v slice=$slice '{printf " +length%d=%d", 8 * slice + $1, $2}')"
  done
  defines=+define+SCAN_TOP
else
  defines=""
fi
plusargs="$plusargs $(lengths "$table" | awk '{printf " +length%d=%d", $1, $2}')"

# the cut case: the flop in the middle of the level's first chain reads a constant
if [ $cut -eq 1 ]; then
  victim=$(awk -F'\t' '!/^#/ {print $1, $(7 + int($5 / 2)); exit}' "$table")
  python3 - "$netlist" "$work/$netlist_name" "$victim" <<'PYTHON'
import re, sys
source, target, victim = sys.argv[1:]
chain, victim = victim.split(" ", 1)
name = "\\" + victim.replace("\\", "") + " "
text = open(source).read()
start = re.search(r"SDF\w+ +" + re.escape(name), text).end()
match = re.compile(r"\.SI\([^()]*\)").search(text, start)
open(target, "w").write(text[:match.start()] + ".SI(1'b0)" + text[match.end():])
print("scan shift: cut chain", chain, "at", victim)
PYTHON
  netlist=$work/$netlist_name
fi

{
  ls "$work"/cells/*.v
  ls "$PWD"/rtl/macro_models/*.sv
  [ "$level" = gpf_top ] && echo "$slice_netlist"
  echo "$netlist"
  echo "$PWD/tests/scan/gpf_scan_shift_tb.sv"
} > "$work/files.f"

start=$(date +%s)
status=0
"$@" $defines -f "$work/files.f" --top gpf_scan_shift_tb $plusargs > "$work/sim.log" 2>&1 || status=$?
echo "scan shift $level$suffix $netlist_name: simulator exit $status in $(( $(date +%s) - start )) s" | tee -a "$work/sim.log"
grep -E "^(FAIL|scan:|scan shift)" "$work/sim.log" | head -50
grep -q "^scan: [0-9]* passed, 0 failed" "$work/sim.log" || status=1
exit $status
