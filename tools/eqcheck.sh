#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL: eqcheck.sh NETLIST
# Scan is held off (scan_en at 0) and scan_out is taken off both sides, as the chains drive it only in test.
set -euo pipefail
netlist=$(realpath "$1")
repo=$(pwd)
work=$(realpath "$RESULTS_DIR")/equivalence
platform=$PLATFORM_DIR
rm -rf "$work"
mkdir -p "$work/in"

libs=(sg13g2_stdcell_slow_1p08V_125C.lib
      RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
      RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib)
lib_args=()
for lib in "${libs[@]}"; do
    cp "$(realpath "$platform/lib/$lib")" "$work/in/$lib"
    lib_args+=(--lib "$work/in/$lib")
done

gatesyn ref --top grake "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" -f "$repo/rtl/files.f"

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+grake\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput(\s+\[7:0\]\s+scan_out\s*;)", r"wire\1", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

if [ -d "$RESULTS_DIR/synth_stages" ]; then
    cp -r "$(realpath "$RESULTS_DIR/synth_stages")" "$work/in/stages"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'grake'
verilog_design2_top: 'grake'
liberty_files: [$(printf "'in/%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${NUM_THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
