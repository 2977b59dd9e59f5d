#!/usr/bin/env bash
# Equivalence of an edited netlist with an RTL: eqcheck_edit.sh FILE_LIST SYNTH_DIR NETLIST WORK [ROUTED]
# SYNTH_DIR holds 1_synth.v and synth_stages, synthesized from FILE_LIST. The stages of the released
# netlist do not guide a proof of the edited one to the RTL, so the proof goes through a new synthesis:
# the RTL against it, with its stages as hints, and it against the edited netlist. ROUTED, the same edit
# of the routed netlist, is then held to NETLIST. Every job runs in mode replace with scan_en at 0, and
# scan_out is taken off every side.
set -euo pipefail
file_list=$(realpath "$1")
synth=$(realpath "$2/1_synth.v")
stages=$(realpath "$2/synth_stages")
netlist=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
routed=${5:+$(realpath "$5")}
platform=$PLATFORM_DIR
threads=${NUM_THREADS:-4}

if [ ! -f "$stages/hints.lec" ]; then
    echo "eqcheck_edit.sh: no synthesis stages in $stages" >&2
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
gatesyn ref --top grake "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" -f "$file_list"
grep '^x ' "$work/in/ref.findings" || true

# Netlists without scan_out
python3 - "$synth" "$work/in/synth.v" "$netlist" "$work/in/edit.v" ${routed:+"$routed" "$work/in/routed.v"} <<'PYTHON'
import re, sys
for source, target in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    header = re.search(r"module\s+grake\s*\((.*?)\);", text, re.S)
    declaration = re.compile(r"\boutput(\s+\[7:0\]\s+scan_out\s*;)")
    if not header or not declaration.search(text):
        sys.exit(f"no grake module with an output scan_out in {source}")
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text = declaration.sub(r"wire\1", text, count=1)
    open(target, "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# RTL against the new synthesis
cat > "$work/rtl_synth.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'grake'
verilog_design2_top: 'grake'
liberty_files: [$liberty_files]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'rtl_synth.json'
log_file: 'rtl_synth.log'
YAML

# New synthesis against the edited netlist
cat > "$work/synth_edit.yaml" <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/edit.v']
verilog_design1_top: 'grake'
verilog_design2_top: 'grake'
liberty_files: [$liberty_files]
mode: replace
clock: ['clk', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 900
report_json: 'synth_edit.json'
log_file: 'synth_edit.log'
YAML

# Edited netlist against the same edit of the routed netlist
cat > "$work/edit_routed.yaml" <<YAML
input_paths:
  - ['in/edit.v']
  - ['in/routed.v']
verilog_design1_top: 'grake'
verilog_design2_top: 'grake'
liberty_files: [$liberty_files]
mode: replace
clock: ['clk', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 900
report_json: 'edit_routed.json'
log_file: 'edit_routed.log'
YAML

cd "$work"
for job in rtl_synth synth_edit ${routed:+edit_routed}; do
    start=$SECONDS
    status=0
    eqcheck --config "$job.yaml" || status=$?
    echo "eqcheck_edit.sh: $job exit $status after $((SECONDS - start)) s"
    if [ "$status" -ne 0 ]; then
        exit "$status"
    fi
done
echo "eqcheck_edit.sh: RTL of $(basename "$file_list") = new $(basename "$synth") = $(basename "$netlist")${routed:+ = $(basename "$routed")}," \
     "in mode replace with scan_en at 0"
