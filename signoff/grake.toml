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
