#!/usr/bin/env bash
# Equivalence of the synthesized netlist with an earlier RTL: rtl_equivalence.sh TREE NETLIST
# TREE holds rtl/files.f and the RTL of the earlier revision. The synthesis stages of NETLIST serve as hints,
# and scan is handled as in eqcheck.sh.
set -euo pipefail
tree=$(realpath "$1")
netlist=$(realpath "$2")
stages=$RESULTS_DIR/synth_stages
work=$(realpath "$RESULTS_DIR")/rtl_equivalence
platform=$PLATFORM_DIR
threads=${NUM_THREADS:-8}

if [ ! -f "$tree/rtl/files.f" ]; then
    echo "rtl_equivalence.sh: no rtl/files.f in $tree" >&2
    exit 1
fi
if [ ! -f "$stages/hints.lec" ]; then
    echo "rtl_equivalence.sh: no synthesis stages in $stages, run synthesis again" >&2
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

# Reference from the earlier RTL
(cd "$tree" && gatesyn ref --top grake "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" -f rtl/files.f)
grep '^x ' "$work/in/ref.findings" || true

# Netlist without scan_out
python3 - "$netlist" "$work/in/synth.v" <<'PYTHON'
import re, sys
source, target = sys.argv[1:3]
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

cp -r "$(realpath "$stages")" "$work/in/stages"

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
budget_wall_s: 600
report_json: 'rtl_synth.json'
log_file: 'rtl_synth.log'
YAML

cd "$work"
start=$SECONDS
status=0
eqcheck --config rtl_synth.yaml || status=$?
echo "rtl_equivalence.sh: exit $status after $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
    exit "$status"
fi
echo "rtl_equivalence.sh: RTL of $(basename "$tree") = $(basename "$netlist"), in mode replace with scan_en at 0"
