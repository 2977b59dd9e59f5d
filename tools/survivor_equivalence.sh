#!/usr/bin/env bash
# Equivalence of a mutant's copy of the RTL with the design's synthesized netlist:
# survivor_equivalence.sh TREE SYNTH_DIR WORK
# TREE holds rtl/files.f of the copy, SYNTH_DIR the design's 1_synth.v and synth_stages. The job runs in mode
# replace from both resets, with scan_en at 0 and scan_out taken off both sides, as in eqcheck.sh.
set -euo pipefail
tree=$(realpath "$1")
netlist=$(realpath "$2/1_synth.v")
stages=$(realpath "$2/synth_stages")
mkdir -p "$3"
work=$(realpath "$3")
platform=$PLATFORM_DIR
threads=${NUM_THREADS:-4}
budget=${SURVIVOR_EQUIVALENCE_BUDGET:-600}

if [ ! -f "$tree/rtl/files.f" ]; then
    echo "survivor_equivalence.sh: no rtl/files.f in $tree" >&2
    exit 1
fi
if [ ! -f "$stages/hints.lec" ]; then
    echo "survivor_equivalence.sh: no synthesis stages in $stages" >&2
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

# Reference from the mutant's copy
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

cp -r "$stages" "$work/in/stages"

# Without the reset named, the job ends undecided and asks for it.
cat > "$work/mutant_synth.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'grake'
verilog_design2_top: 'grake'
liberty_files: [$liberty_files]
mode: replace
reset: {rst_n: 0, rst_cfg_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'mutant_synth.json'
log_file: 'mutant_synth.log'
YAML

cd "$work"
start=$SECONDS
status=0
eqcheck --config mutant_synth.yaml > mutant_synth.out 2>&1 || status=$?
grep -E '\] (Found difference[^:]*|diagnosis|Verdict): ' mutant_synth.out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' || true
echo "survivor_equivalence.sh: exit $status after $((SECONDS - start)) s"
exit "$status"
