#!/usr/bin/env bash
# Usage: tools/lec.sh LEVEL "CLOCKS" "RESETS" [BLACKBOX]
set -euo pipefail
level=$1
clocks=$2
resets=$3
blackbox=${4:-}
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "build/$level/lec/in"
work=$(realpath "build/$level/lec")
rm -f "$work"/in/* "$work"/report.json

# REFERENCE
box_args=()
if [ -n "$blackbox" ]; then
  box_args=(--blackbox "$blackbox")
fi
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
TMPDIR=/tmp gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" $(cat "build/$level/rtl.f") > "$work/ref.log" 2>&1

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "build/$level/placed.v" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out;', lambda m: 'wire' + (m.group(1) or '') + ' scan_out;', text)
head, body = text.split(';', 1)
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head)
open(sys.argv[2], 'w').write(head + ';' + body)
PYTHON

# JOB
control=on
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  control=off
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(sed 's/ /, /g' <<< "$clocks")]"
  echo "control_rule: $control"
  echo "reset: {$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')}"
  echo "reset_cycles: 4"
  echo "constants: {scan_en: 0}"
  echo "report_json: report.json"
  echo "threads: 6"
  echo "budget_wall_s: 1200"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
tail -3 eqcheck.log
