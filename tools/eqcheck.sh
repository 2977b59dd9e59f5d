#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL: eqcheck.sh NETLIST
# The proof goes through 1_synth.v in two jobs, because the RTL against the placed netlist did not decide
# within 15 minutes. Both jobs run in mode replace, so the two passes chain to the RTL against NETLIST.
# EQUIVALENCE_FILE_LIST names the RTL, rtl/files.f by default.
# Scan is held off (scan_en at 0) and scan_out is taken off every side, as the chains drive it only in test.
set -euo pipefail
netlist=$(realpath "$1")
synth=$(realpath "$RESULTS_DIR/1_synth.v")
stages=$RESULTS_DIR/synth_stages
repo=$(pwd)
work=$(realpath "$RESULTS_DIR")/equivalence
platform=$PLATFORM_DIR
threads=${NUM_THREADS:-8}
top=${DESIGN_TOP:-grake}

# Without the stages the first job runs out of time, so a missing folder is an error.
if [ ! -f "$stages/hints.lec" ]; then
    echo "eqcheck.sh: no synthesis stages in $stages, run synthesis again" >&2
    exit 1
fi

rm -rf "$work"
mkdir -p "$work/in"

# Libraries
libs=(sg13g2_stdcell_slow_1p08V_125C.lib
      RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
      RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib)
lib_args=()
for lib in "${libs[@]}"; do
    cp "$(realpath "$platform/lib/$lib")" "$work/in/$lib"
    lib_args+=(--lib "$work/in/$lib")
done
liberty_files=$(printf "'in/%s', " "${libs[@]}" | sed 's/, $//')

# Reference
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" -f "${EQUIVALENCE_FILE_LIST:-$repo/rtl/files.f}"

# The x of the reference come from reads past the end of 12-entry arrays, which the netlists may fill
# with any value. The first job takes them as don't care and lists them here.
grep '^x ' "$work/in/ref.findings" || true

# Netlists without scan_out
python3 - "$top" "$synth" "$work/in/synth.v" "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
top = sys.argv[1]
for source, target in zip(sys.argv[2::2], sys.argv[3::2]):
    text = open(source).read()
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
    declaration = re.compile(r"\boutput(\s+\[7:0\]\s+scan_out\s*;)")
    if not header or not declaration.search(text):
        sys.exit(f"no {top} module with an output scan_out in {source}")
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text = declaration.sub(r"wire\1", text, count=1)
    open(target, "w").write(text)
PYTHON

cp -r "$(realpath "$stages")" "$work/in/stages"

# RTL against the synthesized netlist
cat > "$work/rtl_synth.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_files]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'rtl_synth.json'
log_file: 'rtl_synth.log'
YAML

# Synthesized against placed netlist
cat > "$work/synth_placed.yaml" <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_files]
mode: replace
clock: ['clk', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 240
report_json: 'synth_placed.json'
log_file: 'synth_placed.log'
YAML

cd "$work"
for job in rtl_synth synth_placed; do
    start=$SECONDS
    status=0
    eqcheck --config "$job.yaml" || status=$?
    echo "eqcheck.sh: $job exit $status after $((SECONDS - start)) s"
    if [ "$status" -ne 0 ]; then
        exit "$status"
    fi
done
echo "eqcheck.sh: RTL = $(basename "$synth") = $(basename "$netlist"), both in mode replace with scan_en at 0"
