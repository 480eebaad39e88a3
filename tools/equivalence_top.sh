#!/usr/bin/env bash
# ============================================================================
# equivalence_top.sh : top netlist against the RTL or a netlist
# ============================================================================

# Any failure before the proof starts ends with exit 6, which no verdict of
# the checker uses, so that a broken setup never reads as a found fault
set -eEuo pipefail
trap 'exit 6' ERR
fail() { echo "$*"; exit 6; }

(($# == 12)) || fail "usage: $0 rtl|netlist GOLDEN NETLIST WORK TOP CLOCKS BOXES BOX_LIBS STAGES PLATFORM RTL_DIR BUDGET_S"
golden_kind=$1
golden=$2
netlist=$3
work=$4
top=$5
clocks=$6
boxes=$7
box_libs=$8
stages=$9
platform=${10}
rtl_dir=${11}
budget=${12}

case $golden_kind in
  rtl|netlist) ;;
  *) fail "golden kind must be rtl or netlist, not $golden_kind" ;;
esac
test -f "$netlist" || fail "no netlist $netlist"

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/verdict.txt"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib")

# ----------------------------------------------------------------------------
# Netlist copies with the scan outputs turned into plain wires
# ----------------------------------------------------------------------------
# The chains are stitched after synthesis, and an ECO may restitch them
strip_scan_outputs() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r'module\s+\w+\s*\(([^;]*?)\);', text)
if header is None or not re.search(r'\bscan_out\b', header.group(1)):
    sys.exit(f"{sys.argv[1]}: no scan_out in the port list of the first module")
ports = re.sub(r',?\s*\bscan_out\b', '', header.group(1)).lstrip(' ,\n')
text = text[:header.start(1)] + ports + text[header.end(1):]
text, count = re.subn(r'^\s*output\s+(\[[^\]]+\]\s*)?scan_out\s*;', r' wire \1scan_out;', text, flags=re.M)
if count != 1:
    sys.exit(f"{sys.argv[1]}: {count} scan_out declarations, expected 1")
open(sys.argv[2], 'w').write(text)
PY
}

strip_scan_outputs "$netlist" "$work/in/net.v"

# ----------------------------------------------------------------------------
# Golden side
# ----------------------------------------------------------------------------
if [[ $golden_kind == rtl ]]; then
  lib_words=()
  for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
  done
  box_words=()
  for box in $boxes; do
    box_words+=(--blackbox "$box")
  done
  gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
    --findings "$work/ref_findings.txt" -o "$work/in/ref.v" -y "$rtl_dir" $golden \
    > "$work/ref.log" 2>&1 || fail "$(tail -20 "$work/ref.log")"
  for box in $boxes; do
    grep -q "^module $box\b" "$work/in/ref.v.boxes" || fail "$box is not a box of the reference"
  done
  test -f "$stages/hints.lec" || fail "no synthesis stages in $stages"
  cp -r "$stages" "$work/in/stages"

  # The stage netlists instantiate the boxes without defining them, and the
  # checker drops every stage with an undefined module. Without the stages
  # the routed top ran out of its budget.
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
  golden_paths="['in/ref.v', 'in/ref.v.boxes']"
  netlist_paths="['in/net.v', 'in/ref.v.boxes']"
else
  test -f "$golden" || fail "no golden netlist $golden"
  strip_scan_outputs "$golden" "$work/in/golden.v"
  for lib in $box_libs; do
    test -f "$lib" || fail "no box library $lib"
    libs+=("$lib")
  done
  golden_paths="'in/golden.v'"
  netlist_paths="'in/net.v'"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
clock_count=$(wc -w <<< "$clocks")
cat > "$work/job.yaml" <<JOB
input_paths:
  - $golden_paths
  - $netlist_paths
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
clock: [${clock_list%, }]
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: 4
JOB

# Against the RTL the registers are free, as synthesis may merge or move
# them. Between two layouts of one synthesis they are paired one to one.
if [[ $golden_kind == rtl ]]; then
  cat >> "$work/job.yaml" <<JOB
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
JOB
else
  echo "mode: strict" >> "$work/job.yaml"
fi

# Glitches and crossings between asynchronous clocks are left to the
# sign-off crossing check
if ((clock_count > 1)); then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
cd "$work"
trap - ERR
status=0
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -E 'Verdict' verdict.txt || tail -20 verdict.txt
python3 - >> verdict.txt <<'PY' || echo "report.json unreadable" >> verdict.txt
import json
report = json.load(open('report.json'))
use = report['resources']
print(f"report: {report['verdict']}, exit {report['exit_code']}, wall {use['wall_s']:.1f} s, "
      f"cpu {use['cpu_s']:.1f} s, peak {use['peak_rss_mb']} MB, {use['hardware_threads']} threads")
PY
echo "exit $status" >> verdict.txt
tail -2 verdict.txt
exit $status
