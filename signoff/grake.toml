include = "signoff/grake.limits.toml"
design = "design.json"

[files]
synth = "build/grake/1_synth.v"
def = "build/grake/final.def"
gds = "build/grake/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan ports in functional mode: scan_en holds them off, so they carry the
# finger stream's budget only to keep every port constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Shift mode: a quarter of the 40 ns period each way at the tester.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The modem top drives every input from a buf_4 and loads every output with 10 fF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
