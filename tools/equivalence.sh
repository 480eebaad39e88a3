#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : layout netlist against the RTL
# ============================================================================

set -euo pipefail
top=$1
rtl_files=$2
netlist=$3
work=$4
stages=$5
clocks=$6
platform=$7
rtl_dir=$8

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Synthesis's intermediate netlists guide the search; without them the slice
# does not finish within the budget
test -f "$stages/hints.lec" || { echo "no synthesis stages in $stages"; exit 1; }
cp -r "$stages" "$work/in/stages"

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib")
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference, without the scan outputs that layout adds
# ----------------------------------------------------------------------------
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" -y "$rtl_dir" $rtl_files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist copy with the scan outputs turned into plain wires
# ----------------------------------------------------------------------------
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',?\s*scan_out\b', '', m.group(2)).lstrip(' ,\n') + ');', text, count=1)
text = re.sub(r'^\s*output\s+(\[[^\]]+\]\s*)?scan_out\s*;', r' wire \1scan_out;', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
clock_count=$(wc -w <<< "$clocks")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
hints: ['in/stages']
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 480
threads: 4
JOB

# Glitches and crossings between asynchronous clocks are left to the
# sign-off crossing check
if ((clock_count > 1)); then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
