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

# Layout

# The chip grid is assumed to run TopMetal2 straps east to west over the block at a 100 um pitch for
# each net, VDD at y = 50 + 100 k um and VSS at y = 100 + 100 k um. The block is fed where they cross its
# own upright TopMetal1 straps, which stand every 75.6 um with VDD and VSS alternating.
[power.sources]
VDD = [
    ["TopMetal1", 61.48, 50.0], ["TopMetal1", 61.48, 150.0], ["TopMetal1", 61.48, 250.0], ["TopMetal1", 61.48, 350.0], ["TopMetal1", 61.48, 450.0], ["TopMetal1", 61.48, 550.0], ["TopMetal1", 61.48, 650.0], ["TopMetal1", 61.48, 750.0], ["TopMetal1", 61.48, 850.0], ["TopMetal1", 61.48, 950.0], ["TopMetal1", 61.48, 1050.0], ["TopMetal1", 61.48, 1150.0], ["TopMetal1", 61.48, 1250.0], ["TopMetal1", 61.48, 1350.0], ["TopMetal1", 61.48, 1450.0],
    ["TopMetal1", 137.08, 50.0], ["TopMetal1", 137.08, 150.0], ["TopMetal1", 137.08, 250.0], ["TopMetal1", 137.08, 350.0], ["TopMetal1", 137.08, 450.0], ["TopMetal1", 137.08, 550.0], ["TopMetal1", 137.08, 650.0], ["TopMetal1", 137.08, 750.0], ["TopMetal1", 137.08, 850.0], ["TopMetal1", 137.08, 950.0], ["TopMetal1", 137.08, 1050.0], ["TopMetal1", 137.08, 1150.0], ["TopMetal1", 137.08, 1250.0], ["TopMetal1", 137.08, 1350.0], ["TopMetal1", 137.08, 1450.0],
    ["TopMetal1", 212.68, 50.0], ["TopMetal1", 212.68, 150.0], ["TopMetal1", 212.68, 250.0], ["TopMetal1", 212.68, 350.0], ["TopMetal1", 212.68, 450.0], ["TopMetal1", 212.68, 550.0], ["TopMetal1", 212.68, 650.0], ["TopMetal1", 212.68, 750.0], ["TopMetal1", 212.68, 850.0], ["TopMetal1", 212.68, 950.0], ["TopMetal1", 212.68, 1050.0], ["TopMetal1", 212.68, 1150.0], ["TopMetal1", 212.68, 1250.0], ["TopMetal1", 212.68, 1350.0], ["TopMetal1", 212.68, 1450.0],
    ["TopMetal1", 288.28, 50.0], ["TopMetal1", 288.28, 150.0], ["TopMetal1", 288.28, 250.0], ["TopMetal1", 288.28, 350.0], ["TopMetal1", 288.28, 450.0], ["TopMetal1", 288.28, 550.0], ["TopMetal1", 288.28, 650.0], ["TopMetal1", 288.28, 750.0], ["TopMetal1", 288.28, 850.0], ["TopMetal1", 288.28, 950.0], ["TopMetal1", 288.28, 1050.0], ["TopMetal1", 288.28, 1150.0], ["TopMetal1", 288.28, 1250.0], ["TopMetal1", 288.28, 1350.0], ["TopMetal1", 288.28, 1450.0],
    ["TopMetal1", 363.88, 50.0], ["TopMetal1", 363.88, 150.0], ["TopMetal1", 363.88, 250.0], ["TopMetal1", 363.88, 350.0], ["TopMetal1", 363.88, 450.0], ["TopMetal1", 363.88, 550.0], ["TopMetal1", 363.88, 650.0], ["TopMetal1", 363.88, 750.0], ["TopMetal1", 363.88, 850.0], ["TopMetal1", 363.88, 950.0], ["TopMetal1", 363.88, 1050.0], ["TopMetal1", 363.88, 1150.0], ["TopMetal1", 363.88, 1250.0], ["TopMetal1", 363.88, 1350.0], ["TopMetal1", 363.88, 1450.0],
    ["TopMetal1", 439.48, 50.0], ["TopMetal1", 439.48, 150.0], ["TopMetal1", 439.48, 250.0], ["TopMetal1", 439.48, 350.0], ["TopMetal1", 439.48, 450.0], ["TopMetal1", 439.48, 550.0], ["TopMetal1", 439.48, 650.0], ["TopMetal1", 439.48, 750.0], ["TopMetal1", 439.48, 850.0], ["TopMetal1", 439.48, 950.0], ["TopMetal1", 439.48, 1050.0], ["TopMetal1", 439.48, 1150.0], ["TopMetal1", 439.48, 1250.0], ["TopMetal1", 439.48, 1350.0], ["TopMetal1", 439.48, 1450.0],
    ["TopMetal1", 515.08, 50.0], ["TopMetal1", 515.08, 150.0], ["TopMetal1", 515.08, 250.0], ["TopMetal1", 515.08, 350.0], ["TopMetal1", 515.08, 450.0], ["TopMetal1", 515.08, 550.0], ["TopMetal1", 515.08, 650.0], ["TopMetal1", 515.08, 750.0], ["TopMetal1", 515.08, 850.0], ["TopMetal1", 515.08, 950.0], ["TopMetal1", 515.08, 1050.0], ["TopMetal1", 515.08, 1150.0], ["TopMetal1", 515.08, 1250.0], ["TopMetal1", 515.08, 1350.0], ["TopMetal1", 515.08, 1450.0],
    ["TopMetal1", 590.68, 50.0], ["TopMetal1", 590.68, 150.0], ["TopMetal1", 590.68, 250.0], ["TopMetal1", 590.68, 350.0], ["TopMetal1", 590.68, 450.0], ["TopMetal1", 590.68, 550.0], ["TopMetal1", 590.68, 650.0], ["TopMetal1", 590.68, 750.0], ["TopMetal1", 590.68, 850.0], ["TopMetal1", 590.68, 950.0], ["TopMetal1", 590.68, 1050.0], ["TopMetal1", 590.68, 1150.0], ["TopMetal1", 590.68, 1250.0], ["TopMetal1", 590.68, 1350.0], ["TopMetal1", 590.68, 1450.0],
    ["TopMetal1", 666.28, 50.0], ["TopMetal1", 666.28, 150.0], ["TopMetal1", 666.28, 250.0], ["TopMetal1", 666.28, 350.0], ["TopMetal1", 666.28, 450.0], ["TopMetal1", 666.28, 550.0], ["TopMetal1", 666.28, 650.0], ["TopMetal1", 666.28, 750.0], ["TopMetal1", 666.28, 850.0], ["TopMetal1", 666.28, 950.0], ["TopMetal1", 666.28, 1050.0], ["TopMetal1", 666.28, 1150.0], ["TopMetal1", 666.28, 1250.0], ["TopMetal1", 666.28, 1350.0], ["TopMetal1", 666.28, 1450.0],
    ["TopMetal1", 741.88, 50.0], ["TopMetal1", 741.88, 150.0], ["TopMetal1", 741.88, 250.0], ["TopMetal1", 741.88, 350.0], ["TopMetal1", 741.88, 450.0], ["TopMetal1", 741.88, 550.0], ["TopMetal1", 741.88, 650.0], ["TopMetal1", 741.88, 750.0], ["TopMetal1", 741.88, 850.0], ["TopMetal1", 741.88, 950.0], ["TopMetal1", 741.88, 1050.0], ["TopMetal1", 741.88, 1150.0], ["TopMetal1", 741.88, 1250.0], ["TopMetal1", 741.88, 1350.0], ["TopMetal1", 741.88, 1450.0],
    ["TopMetal1", 817.48, 50.0], ["TopMetal1", 817.48, 150.0], ["TopMetal1", 817.48, 250.0], ["TopMetal1", 817.48, 350.0], ["TopMetal1", 817.48, 450.0], ["TopMetal1", 817.48, 550.0], ["TopMetal1", 817.48, 650.0], ["TopMetal1", 817.48, 750.0], ["TopMetal1", 817.48, 850.0], ["TopMetal1", 817.48, 950.0], ["TopMetal1", 817.48, 1050.0], ["TopMetal1", 817.48, 1150.0], ["TopMetal1", 817.48, 1250.0], ["TopMetal1", 817.48, 1350.0], ["TopMetal1", 817.48, 1450.0],
    ["TopMetal1", 893.08, 50.0], ["TopMetal1", 893.08, 150.0], ["TopMetal1", 893.08, 250.0], ["TopMetal1", 893.08, 350.0], ["TopMetal1", 893.08, 450.0], ["TopMetal1", 893.08, 550.0], ["TopMetal1", 893.08, 650.0], ["TopMetal1", 893.08, 750.0], ["TopMetal1", 893.08, 850.0], ["TopMetal1", 893.08, 950.0], ["TopMetal1", 893.08, 1050.0], ["TopMetal1", 893.08, 1150.0], ["TopMetal1", 893.08, 1250.0], ["TopMetal1", 893.08, 1350.0], ["TopMetal1", 893.08, 1450.0],
    ["TopMetal1", 968.68, 50.0], ["TopMetal1", 968.68, 150.0], ["TopMetal1", 968.68, 250.0], ["TopMetal1", 968.68, 350.0], ["TopMetal1", 968.68, 450.0], ["TopMetal1", 968.68, 550.0], ["TopMetal1", 968.68, 650.0], ["TopMetal1", 968.68, 750.0], ["TopMetal1", 968.68, 850.0], ["TopMetal1", 968.68, 950.0], ["TopMetal1", 968.68, 1050.0], ["TopMetal1", 968.68, 1150.0], ["TopMetal1", 968.68, 1250.0], ["TopMetal1", 968.68, 1350.0], ["TopMetal1", 968.68, 1450.0],
    ["TopMetal1", 1044.28, 50.0], ["TopMetal1", 1044.28, 150.0], ["TopMetal1", 1044.28, 250.0], ["TopMetal1", 1044.28, 350.0], ["TopMetal1", 1044.28, 450.0], ["TopMetal1", 1044.28, 550.0], ["TopMetal1", 1044.28, 650.0], ["TopMetal1", 1044.28, 750.0], ["TopMetal1", 1044.28, 850.0], ["TopMetal1", 1044.28, 950.0], ["TopMetal1", 1044.28, 1050.0], ["TopMetal1", 1044.28, 1150.0], ["TopMetal1", 1044.28, 1250.0], ["TopMetal1", 1044.28, 1350.0], ["TopMetal1", 1044.28, 1450.0],
    ["TopMetal1", 1119.88, 50.0], ["TopMetal1", 1119.88, 150.0], ["TopMetal1", 1119.88, 250.0], ["TopMetal1", 1119.88, 350.0], ["TopMetal1", 1119.88, 450.0], ["TopMetal1", 1119.88, 550.0], ["TopMetal1", 1119.88, 650.0], ["TopMetal1", 1119.88, 750.0], ["TopMetal1", 1119.88, 850.0], ["TopMetal1", 1119.88, 950.0], ["TopMetal1", 1119.88, 1050.0], ["TopMetal1", 1119.88, 1150.0], ["TopMetal1", 1119.88, 1250.0], ["TopMetal1", 1119.88, 1350.0], ["TopMetal1", 1119.88, 1450.0],
    ["TopMetal1", 1195.48, 50.0], ["TopMetal1", 1195.48, 150.0], ["TopMetal1", 1195.48, 250.0], ["TopMetal1", 1195.48, 350.0], ["TopMetal1", 1195.48, 450.0], ["TopMetal1", 1195.48, 550.0], ["TopMetal1", 1195.48, 650.0], ["TopMetal1", 1195.48, 750.0], ["TopMetal1", 1195.48, 850.0], ["TopMetal1", 1195.48, 950.0], ["TopMetal1", 1195.48, 1050.0], ["TopMetal1", 1195.48, 1150.0], ["TopMetal1", 1195.48, 1250.0], ["TopMetal1", 1195.48, 1350.0], ["TopMetal1", 1195.48, 1450.0],
    ["TopMetal1", 1271.08, 50.0], ["TopMetal1", 1271.08, 150.0], ["TopMetal1", 1271.08, 250.0], ["TopMetal1", 1271.08, 350.0], ["TopMetal1", 1271.08, 450.0], ["TopMetal1", 1271.08, 550.0], ["TopMetal1", 1271.08, 650.0], ["TopMetal1", 1271.08, 750.0], ["TopMetal1", 1271.08, 850.0], ["TopMetal1", 1271.08, 950.0], ["TopMetal1", 1271.08, 1050.0], ["TopMetal1", 1271.08, 1150.0], ["TopMetal1", 1271.08, 1250.0], ["TopMetal1", 1271.08, 1350.0], ["TopMetal1", 1271.08, 1450.0],
    ["TopMetal1", 1346.68, 50.0], ["TopMetal1", 1346.68, 150.0], ["TopMetal1", 1346.68, 250.0], ["TopMetal1", 1346.68, 350.0], ["TopMetal1", 1346.68, 450.0], ["TopMetal1", 1346.68, 550.0], ["TopMetal1", 1346.68, 650.0], ["TopMetal1", 1346.68, 750.0], ["TopMetal1", 1346.68, 850.0], ["TopMetal1", 1346.68, 950.0], ["TopMetal1", 1346.68, 1050.0], ["TopMetal1", 1346.68, 1150.0], ["TopMetal1", 1346.68, 1250.0], ["TopMetal1", 1346.68, 1350.0], ["TopMetal1", 1346.68, 1450.0],
    ["TopMetal1", 1422.28, 50.0], ["TopMetal1", 1422.28, 150.0], ["TopMetal1", 1422.28, 250.0], ["TopMetal1", 1422.28, 350.0], ["TopMetal1", 1422.28, 450.0], ["TopMetal1", 1422.28, 550.0], ["TopMetal1", 1422.28, 650.0], ["TopMetal1", 1422.28, 750.0], ["TopMetal1", 1422.28, 850.0], ["TopMetal1", 1422.28, 950.0], ["TopMetal1", 1422.28, 1050.0], ["TopMetal1", 1422.28, 1150.0], ["TopMetal1", 1422.28, 1250.0], ["TopMetal1", 1422.28, 1350.0], ["TopMetal1", 1422.28, 1450.0],
    ["TopMetal1", 1497.88, 50.0], ["TopMetal1", 1497.88, 150.0], ["TopMetal1", 1497.88, 250.0], ["TopMetal1", 1497.88, 350.0], ["TopMetal1", 1497.88, 450.0], ["TopMetal1", 1497.88, 550.0], ["TopMetal1", 1497.88, 650.0], ["TopMetal1", 1497.88, 750.0], ["TopMetal1", 1497.88, 850.0], ["TopMetal1", 1497.88, 950.0], ["TopMetal1", 1497.88, 1050.0], ["TopMetal1", 1497.88, 1150.0], ["TopMetal1", 1497.88, 1250.0], ["TopMetal1", 1497.88, 1350.0], ["TopMetal1", 1497.88, 1450.0],
    ["TopMetal1", 1573.48, 50.0], ["TopMetal1", 1573.48, 150.0], ["TopMetal1", 1573.48, 250.0], ["TopMetal1", 1573.48, 350.0], ["TopMetal1", 1573.48, 450.0], ["TopMetal1", 1573.48, 550.0], ["TopMetal1", 1573.48, 650.0], ["TopMetal1", 1573.48, 750.0], ["TopMetal1", 1573.48, 850.0], ["TopMetal1", 1573.48, 950.0], ["TopMetal1", 1573.48, 1050.0], ["TopMetal1", 1573.48, 1150.0], ["TopMetal1", 1573.48, 1250.0], ["TopMetal1", 1573.48, 1350.0], ["TopMetal1", 1573.48, 1450.0],
    ["TopMetal1", 1649.08, 50.0], ["TopMetal1", 1649.08, 150.0], ["TopMetal1", 1649.08, 250.0], ["TopMetal1", 1649.08, 350.0], ["TopMetal1", 1649.08, 450.0], ["TopMetal1", 1649.08, 550.0], ["TopMetal1", 1649.08, 650.0], ["TopMetal1", 1649.08, 750.0], ["TopMetal1", 1649.08, 850.0], ["TopMetal1", 1649.08, 950.0], ["TopMetal1", 1649.08, 1050.0], ["TopMetal1", 1649.08, 1150.0], ["TopMetal1", 1649.08, 1250.0], ["TopMetal1", 1649.08, 1350.0], ["TopMetal1", 1649.08, 1450.0],
    ["TopMetal1", 1724.68, 50.0], ["TopMetal1", 1724.68, 150.0], ["TopMetal1", 1724.68, 250.0], ["TopMetal1", 1724.68, 350.0], ["TopMetal1", 1724.68, 450.0], ["TopMetal1", 1724.68, 550.0], ["TopMetal1", 1724.68, 650.0], ["TopMetal1", 1724.68, 750.0], ["TopMetal1", 1724.68, 850.0], ["TopMetal1", 1724.68, 950.0], ["TopMetal1", 1724.68, 1050.0], ["TopMetal1", 1724.68, 1150.0], ["TopMetal1", 1724.68, 1250.0], ["TopMetal1", 1724.68, 1350.0], ["TopMetal1", 1724.68, 1450.0],
    ["TopMetal1", 1800.28, 50.0], ["TopMetal1", 1800.28, 150.0], ["TopMetal1", 1800.28, 250.0], ["TopMetal1", 1800.28, 350.0], ["TopMetal1", 1800.28, 450.0], ["TopMetal1", 1800.28, 550.0], ["TopMetal1", 1800.28, 650.0], ["TopMetal1", 1800.28, 750.0], ["TopMetal1", 1800.28, 850.0], ["TopMetal1", 1800.28, 950.0], ["TopMetal1", 1800.28, 1050.0], ["TopMetal1", 1800.28, 1150.0], ["TopMetal1", 1800.28, 1250.0], ["TopMetal1", 1800.28, 1350.0], ["TopMetal1", 1800.28, 1450.0],
    ["TopMetal1", 1875.88, 50.0], ["TopMetal1", 1875.88, 150.0], ["TopMetal1", 1875.88, 250.0], ["TopMetal1", 1875.88, 350.0], ["TopMetal1", 1875.88, 450.0], ["TopMetal1", 1875.88, 550.0], ["TopMetal1", 1875.88, 650.0], ["TopMetal1", 1875.88, 750.0], ["TopMetal1", 1875.88, 850.0], ["TopMetal1", 1875.88, 950.0], ["TopMetal1", 1875.88, 1050.0], ["TopMetal1", 1875.88, 1150.0], ["TopMetal1", 1875.88, 1250.0], ["TopMetal1", 1875.88, 1350.0], ["TopMetal1", 1875.88, 1450.0],
    ["TopMetal1", 1951.48, 50.0], ["TopMetal1", 1951.48, 150.0], ["TopMetal1", 1951.48, 250.0], ["TopMetal1", 1951.48, 350.0], ["TopMetal1", 1951.48, 450.0], ["TopMetal1", 1951.48, 550.0], ["TopMetal1", 1951.48, 650.0], ["TopMetal1", 1951.48, 750.0], ["TopMetal1", 1951.48, 850.0], ["TopMetal1", 1951.48, 950.0], ["TopMetal1", 1951.48, 1050.0], ["TopMetal1", 1951.48, 1150.0], ["TopMetal1", 1951.48, 1250.0], ["TopMetal1", 1951.48, 1350.0], ["TopMetal1", 1951.48, 1450.0],
    ["TopMetal1", 2027.08, 50.0], ["TopMetal1", 2027.08, 150.0], ["TopMetal1", 2027.08, 250.0], ["TopMetal1", 2027.08, 350.0], ["TopMetal1", 2027.08, 450.0], ["TopMetal1", 2027.08, 550.0], ["TopMetal1", 2027.08, 650.0], ["TopMetal1", 2027.08, 750.0], ["TopMetal1", 2027.08, 850.0], ["TopMetal1", 2027.08, 950.0], ["TopMetal1", 2027.08, 1050.0], ["TopMetal1", 2027.08, 1150.0], ["TopMetal1", 2027.08, 1250.0], ["TopMetal1", 2027.08, 1350.0], ["TopMetal1", 2027.08, 1450.0],
    ["TopMetal1", 2102.68, 50.0], ["TopMetal1", 2102.68, 150.0], ["TopMetal1", 2102.68, 250.0], ["TopMetal1", 2102.68, 350.0], ["TopMetal1", 2102.68, 450.0], ["TopMetal1", 2102.68, 550.0], ["TopMetal1", 2102.68, 650.0], ["TopMetal1", 2102.68, 750.0], ["TopMetal1", 2102.68, 850.0], ["TopMetal1", 2102.68, 950.0], ["TopMetal1", 2102.68, 1050.0], ["TopMetal1", 2102.68, 1150.0], ["TopMetal1", 2102.68, 1250.0], ["TopMetal1", 2102.68, 1350.0], ["TopMetal1", 2102.68, 1450.0],
    ["TopMetal1", 2178.28, 50.0], ["TopMetal1", 2178.28, 150.0], ["TopMetal1", 2178.28, 250.0], ["TopMetal1", 2178.28, 350.0], ["TopMetal1", 2178.28, 450.0], ["TopMetal1", 2178.28, 550.0], ["TopMetal1", 2178.28, 650.0], ["TopMetal1", 2178.28, 750.0], ["TopMetal1", 2178.28, 850.0], ["TopMetal1", 2178.28, 950.0], ["TopMetal1", 2178.28, 1050.0], ["TopMetal1", 2178.28, 1150.0], ["TopMetal1", 2178.28, 1250.0], ["TopMetal1", 2178.28, 1350.0], ["TopMetal1", 2178.28, 1450.0],
    ["TopMetal1", 2253.88, 50.0], ["TopMetal1", 2253.88, 150.0], ["TopMetal1", 2253.88, 250.0], ["TopMetal1", 2253.88, 350.0], ["TopMetal1", 2253.88, 450.0], ["TopMetal1", 2253.88, 550.0], ["TopMetal1", 2253.88, 650.0], ["TopMetal1", 2253.88, 750.0], ["TopMetal1", 2253.88, 850.0], ["TopMetal1", 2253.88, 950.0], ["TopMetal1", 2253.88, 1050.0], ["TopMetal1", 2253.88, 1150.0], ["TopMetal1", 2253.88, 1250.0], ["TopMetal1", 2253.88, 1350.0], ["TopMetal1", 2253.88, 1450.0],
    ["TopMetal1", 2329.48, 50.0], ["TopMetal1", 2329.48, 150.0], ["TopMetal1", 2329.48, 250.0], ["TopMetal1", 2329.48, 350.0], ["TopMetal1", 2329.48, 450.0], ["TopMetal1", 2329.48, 550.0], ["TopMetal1", 2329.48, 650.0], ["TopMetal1", 2329.48, 750.0], ["TopMetal1", 2329.48, 850.0], ["TopMetal1", 2329.48, 950.0], ["TopMetal1", 2329.48, 1050.0], ["TopMetal1", 2329.48, 1150.0], ["TopMetal1", 2329.48, 1250.0], ["TopMetal1", 2329.48, 1350.0], ["TopMetal1", 2329.48, 1450.0],
]
VSS = [
    ["TopMetal1", 23.68, 100.0], ["TopMetal1", 23.68, 200.0], ["TopMetal1", 23.68, 300.0], ["TopMetal1", 23.68, 400.0], ["TopMetal1", 23.68, 500.0], ["TopMetal1", 23.68, 600.0], ["TopMetal1", 23.68, 700.0], ["TopMetal1", 23.68, 800.0], ["TopMetal1", 23.68, 900.0], ["TopMetal1", 23.68, 1000.0], ["TopMetal1", 23.68, 1100.0], ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 23.68, 1300.0], ["TopMetal1", 23.68, 1400.0],
    ["TopMetal1", 99.28, 100.0], ["TopMetal1", 99.28, 200.0], ["TopMetal1", 99.28, 300.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 99.28, 500.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 99.28, 700.0], ["TopMetal1", 99.28, 800.0], ["TopMetal1", 99.28, 900.0], ["TopMetal1", 99.28, 1000.0], ["TopMetal1", 99.28, 1100.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 99.28, 1300.0], ["TopMetal1", 99.28, 1400.0],
    ["TopMetal1", 174.88, 100.0], ["TopMetal1", 174.88, 200.0], ["TopMetal1", 174.88, 300.0], ["TopMetal1", 174.88, 400.0], ["TopMetal1", 174.88, 500.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 174.88, 700.0], ["TopMetal1", 174.88, 800.0], ["TopMetal1", 174.88, 900.0], ["TopMetal1", 174.88, 1000.0], ["TopMetal1", 174.88, 1100.0], ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 174.88, 1300.0], ["TopMetal1", 174.88, 1400.0],
    ["TopMetal1", 250.48, 100.0], ["TopMetal1", 250.48, 200.0], ["TopMetal1", 250.48, 300.0], ["TopMetal1", 250.48, 400.0], ["TopMetal1", 250.48, 500.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 250.48, 700.0], ["TopMetal1", 250.48, 800.0], ["TopMetal1", 250.48, 900.0], ["TopMetal1", 250.48, 1000.0], ["TopMetal1", 250.48, 1100.0], ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 250.48, 1300.0], ["TopMetal1", 250.48, 1400.0],
    ["TopMetal1", 326.08, 100.0], ["TopMetal1", 326.08, 200.0], ["TopMetal1", 326.08, 300.0], ["TopMetal1", 326.08, 400.0], ["TopMetal1", 326.08, 500.0], ["TopMetal1", 326.08, 600.0], ["TopMetal1", 326.08, 700.0], ["TopMetal1", 326.08, 800.0], ["TopMetal1", 326.08, 900.0], ["TopMetal1", 326.08, 1000.0], ["TopMetal1", 326.08, 1100.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 326.08, 1300.0], ["TopMetal1", 326.08, 1400.0],
    ["TopMetal1", 401.68, 100.0], ["TopMetal1", 401.68, 200.0], ["TopMetal1", 401.68, 300.0], ["TopMetal1", 401.68, 400.0], ["TopMetal1", 401.68, 500.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 401.68, 700.0], ["TopMetal1", 401.68, 800.0], ["TopMetal1", 401.68, 900.0], ["TopMetal1", 401.68, 1000.0], ["TopMetal1", 401.68, 1100.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 401.68, 1300.0], ["TopMetal1", 401.68, 1400.0],
    ["TopMetal1", 477.28, 100.0], ["TopMetal1", 477.28, 200.0], ["TopMetal1", 477.28, 300.0], ["TopMetal1", 477.28, 400.0], ["TopMetal1", 477.28, 500.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 477.28, 700.0], ["TopMetal1", 477.28, 800.0], ["TopMetal1", 477.28, 900.0], ["TopMetal1", 477.28, 1000.0], ["TopMetal1", 477.28, 1100.0], ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 477.28, 1300.0], ["TopMetal1", 477.28, 1400.0],
    ["TopMetal1", 552.88, 100.0], ["TopMetal1", 552.88, 200.0], ["TopMetal1", 552.88, 300.0], ["TopMetal1", 552.88, 400.0], ["TopMetal1", 552.88, 500.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 552.88, 700.0], ["TopMetal1", 552.88, 800.0], ["TopMetal1", 552.88, 900.0], ["TopMetal1", 552.88, 1000.0], ["TopMetal1", 552.88, 1100.0], ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 552.88, 1300.0], ["TopMetal1", 552.88, 1400.0],
    ["TopMetal1", 628.48, 100.0], ["TopMetal1", 628.48, 200.0], ["TopMetal1", 628.48, 300.0], ["TopMetal1", 628.48, 400.0], ["TopMetal1", 628.48, 500.0], ["TopMetal1", 628.48, 600.0], ["TopMetal1", 628.48, 700.0], ["TopMetal1", 628.48, 800.0], ["TopMetal1", 628.48, 900.0], ["TopMetal1", 628.48, 1000.0], ["TopMetal1", 628.48, 1100.0], ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 628.48, 1300.0], ["TopMetal1", 628.48, 1400.0],
    ["TopMetal1", 704.08, 100.0], ["TopMetal1", 704.08, 200.0], ["TopMetal1", 704.08, 300.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 704.08, 500.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 704.08, 700.0], ["TopMetal1", 704.08, 800.0], ["TopMetal1", 704.08, 900.0], ["TopMetal1", 704.08, 1000.0], ["TopMetal1", 704.08, 1100.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 704.08, 1300.0], ["TopMetal1", 704.08, 1400.0],
    ["TopMetal1", 779.68, 100.0], ["TopMetal1", 779.68, 200.0], ["TopMetal1", 779.68, 300.0], ["TopMetal1", 779.68, 400.0], ["TopMetal1", 779.68, 500.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 779.68, 700.0], ["TopMetal1", 779.68, 800.0], ["TopMetal1", 779.68, 900.0], ["TopMetal1", 779.68, 1000.0], ["TopMetal1", 779.68, 1100.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 779.68, 1300.0], ["TopMetal1", 779.68, 1400.0],
    ["TopMetal1", 806.48, 100.0],
    ["TopMetal1", 855.28, 100.0], ["TopMetal1", 855.28, 200.0], ["TopMetal1", 855.28, 300.0], ["TopMetal1", 855.28, 400.0], ["TopMetal1", 855.28, 500.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 855.28, 700.0], ["TopMetal1", 855.28, 800.0], ["TopMetal1", 855.28, 900.0], ["TopMetal1", 855.28, 1000.0], ["TopMetal1", 855.28, 1100.0], ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 855.28, 1300.0], ["TopMetal1", 855.28, 1400.0],
    ["TopMetal1", 930.88, 100.0], ["TopMetal1", 930.88, 200.0], ["TopMetal1", 930.88, 300.0], ["TopMetal1", 930.88, 400.0], ["TopMetal1", 930.88, 500.0], ["TopMetal1", 930.88, 600.0], ["TopMetal1", 930.88, 700.0], ["TopMetal1", 930.88, 800.0], ["TopMetal1", 930.88, 900.0], ["TopMetal1", 930.88, 1000.0], ["TopMetal1", 930.88, 1100.0], ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 930.88, 1300.0], ["TopMetal1", 930.88, 1400.0],
    ["TopMetal1", 1006.48, 100.0], ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1006.48, 300.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1006.48, 500.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1006.48, 700.0], ["TopMetal1", 1006.48, 800.0], ["TopMetal1", 1006.48, 900.0], ["TopMetal1", 1006.48, 1000.0], ["TopMetal1", 1006.48, 1100.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1006.48, 1300.0], ["TopMetal1", 1006.48, 1400.0],
    ["TopMetal1", 1082.08, 100.0], ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1082.08, 300.0], ["TopMetal1", 1082.08, 400.0], ["TopMetal1", 1082.08, 500.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1082.08, 700.0], ["TopMetal1", 1082.08, 800.0], ["TopMetal1", 1082.08, 900.0], ["TopMetal1", 1082.08, 1000.0], ["TopMetal1", 1082.08, 1100.0], ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1082.08, 1300.0], ["TopMetal1", 1082.08, 1400.0],
    ["TopMetal1", 1157.68, 100.0], ["TopMetal1", 1157.68, 200.0], ["TopMetal1", 1157.68, 300.0], ["TopMetal1", 1157.68, 400.0], ["TopMetal1", 1157.68, 500.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1157.68, 700.0], ["TopMetal1", 1157.68, 800.0], ["TopMetal1", 1157.68, 900.0], ["TopMetal1", 1157.68, 1000.0], ["TopMetal1", 1157.68, 1100.0], ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1157.68, 1300.0], ["TopMetal1", 1157.68, 1400.0],
    ["TopMetal1", 1233.28, 100.0], ["TopMetal1", 1233.28, 200.0], ["TopMetal1", 1233.28, 300.0], ["TopMetal1", 1233.28, 400.0], ["TopMetal1", 1233.28, 500.0], ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1233.28, 700.0], ["TopMetal1", 1233.28, 800.0], ["TopMetal1", 1233.28, 900.0], ["TopMetal1", 1233.28, 1000.0], ["TopMetal1", 1233.28, 1100.0], ["TopMetal1", 1233.28, 1200.0], ["TopMetal1", 1233.28, 1300.0], ["TopMetal1", 1233.28, 1400.0],
    ["TopMetal1", 1308.88, 100.0], ["TopMetal1", 1308.88, 200.0], ["TopMetal1", 1308.88, 300.0], ["TopMetal1", 1308.88, 400.0], ["TopMetal1", 1308.88, 500.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1308.88, 700.0], ["TopMetal1", 1308.88, 800.0], ["TopMetal1", 1308.88, 900.0], ["TopMetal1", 1308.88, 1000.0], ["TopMetal1", 1308.88, 1100.0], ["TopMetal1", 1308.88, 1200.0], ["TopMetal1", 1308.88, 1300.0], ["TopMetal1", 1308.88, 1400.0],
    ["TopMetal1", 1384.48, 100.0], ["TopMetal1", 1384.48, 200.0], ["TopMetal1", 1384.48, 300.0], ["TopMetal1", 1384.48, 400.0], ["TopMetal1", 1384.48, 500.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1384.48, 700.0], ["TopMetal1", 1384.48, 800.0], ["TopMetal1", 1384.48, 900.0], ["TopMetal1", 1384.48, 1000.0], ["TopMetal1", 1384.48, 1100.0], ["TopMetal1", 1384.48, 1200.0], ["TopMetal1", 1384.48, 1300.0], ["TopMetal1", 1384.48, 1400.0],
    ["TopMetal1", 1460.08, 100.0], ["TopMetal1", 1460.08, 200.0], ["TopMetal1", 1460.08, 300.0], ["TopMetal1", 1460.08, 400.0], ["TopMetal1", 1460.08, 500.0], ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1460.08, 700.0], ["TopMetal1", 1460.08, 800.0], ["TopMetal1", 1460.08, 900.0], ["TopMetal1", 1460.08, 1000.0], ["TopMetal1", 1460.08, 1100.0], ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1460.08, 1300.0], ["TopMetal1", 1460.08, 1400.0],
    ["TopMetal1", 1535.68, 100.0], ["TopMetal1", 1535.68, 200.0], ["TopMetal1", 1535.68, 300.0], ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1535.68, 500.0], ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1535.68, 700.0], ["TopMetal1", 1535.68, 800.0], ["TopMetal1", 1535.68, 900.0], ["TopMetal1", 1535.68, 1000.0], ["TopMetal1", 1535.68, 1100.0], ["TopMetal1", 1535.68, 1200.0], ["TopMetal1", 1535.68, 1300.0], ["TopMetal1", 1535.68, 1400.0],
    ["TopMetal1", 1611.28, 100.0], ["TopMetal1", 1611.28, 200.0], ["TopMetal1", 1611.28, 300.0], ["TopMetal1", 1611.28, 400.0], ["TopMetal1", 1611.28, 500.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1611.28, 700.0], ["TopMetal1", 1611.28, 800.0], ["TopMetal1", 1611.28, 900.0], ["TopMetal1", 1611.28, 1000.0], ["TopMetal1", 1611.28, 1100.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1611.28, 1300.0], ["TopMetal1", 1611.28, 1400.0],
    ["TopMetal1", 1686.88, 100.0], ["TopMetal1", 1686.88, 200.0], ["TopMetal1", 1686.88, 300.0], ["TopMetal1", 1686.88, 400.0], ["TopMetal1", 1686.88, 500.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1686.88, 700.0], ["TopMetal1", 1686.88, 800.0], ["TopMetal1", 1686.88, 900.0], ["TopMetal1", 1686.88, 1000.0], ["TopMetal1", 1686.88, 1100.0], ["TopMetal1", 1686.88, 1200.0], ["TopMetal1", 1686.88, 1300.0], ["TopMetal1", 1686.88, 1400.0],
    ["TopMetal1", 1762.48, 100.0], ["TopMetal1", 1762.48, 200.0], ["TopMetal1", 1762.48, 300.0], ["TopMetal1", 1762.48, 400.0], ["TopMetal1", 1762.48, 500.0], ["TopMetal1", 1762.48, 600.0], ["TopMetal1", 1762.48, 700.0], ["TopMetal1", 1762.48, 800.0], ["TopMetal1", 1762.48, 900.0], ["TopMetal1", 1762.48, 1000.0], ["TopMetal1", 1762.48, 1100.0], ["TopMetal1", 1762.48, 1200.0], ["TopMetal1", 1762.48, 1300.0], ["TopMetal1", 1762.48, 1400.0],
    ["TopMetal1", 1838.08, 100.0], ["TopMetal1", 1838.08, 200.0], ["TopMetal1", 1838.08, 300.0], ["TopMetal1", 1838.08, 400.0], ["TopMetal1", 1838.08, 500.0], ["TopMetal1", 1838.08, 600.0], ["TopMetal1", 1838.08, 700.0], ["TopMetal1", 1838.08, 800.0], ["TopMetal1", 1838.08, 900.0], ["TopMetal1", 1838.08, 1000.0], ["TopMetal1", 1838.08, 1100.0], ["TopMetal1", 1838.08, 1200.0], ["TopMetal1", 1838.08, 1300.0], ["TopMetal1", 1838.08, 1400.0],
    ["TopMetal1", 1913.68, 100.0], ["TopMetal1", 1913.68, 200.0], ["TopMetal1", 1913.68, 300.0], ["TopMetal1", 1913.68, 400.0], ["TopMetal1", 1913.68, 500.0], ["TopMetal1", 1913.68, 600.0], ["TopMetal1", 1913.68, 700.0], ["TopMetal1", 1913.68, 800.0], ["TopMetal1", 1913.68, 900.0], ["TopMetal1", 1913.68, 1000.0], ["TopMetal1", 1913.68, 1100.0], ["TopMetal1", 1913.68, 1200.0], ["TopMetal1", 1913.68, 1300.0], ["TopMetal1", 1913.68, 1400.0],
    ["TopMetal1", 1989.28, 100.0], ["TopMetal1", 1989.28, 200.0], ["TopMetal1", 1989.28, 300.0], ["TopMetal1", 1989.28, 400.0], ["TopMetal1", 1989.28, 500.0], ["TopMetal1", 1989.28, 600.0], ["TopMetal1", 1989.28, 700.0], ["TopMetal1", 1989.28, 800.0], ["TopMetal1", 1989.28, 900.0], ["TopMetal1", 1989.28, 1000.0], ["TopMetal1", 1989.28, 1100.0], ["TopMetal1", 1989.28, 1200.0], ["TopMetal1", 1989.28, 1300.0], ["TopMetal1", 1989.28, 1400.0],
    ["TopMetal1", 2064.88, 100.0], ["TopMetal1", 2064.88, 200.0], ["TopMetal1", 2064.88, 300.0], ["TopMetal1", 2064.88, 400.0], ["TopMetal1", 2064.88, 500.0], ["TopMetal1", 2064.88, 600.0], ["TopMetal1", 2064.88, 700.0], ["TopMetal1", 2064.88, 800.0], ["TopMetal1", 2064.88, 900.0], ["TopMetal1", 2064.88, 1000.0], ["TopMetal1", 2064.88, 1100.0], ["TopMetal1", 2064.88, 1200.0], ["TopMetal1", 2064.88, 1300.0], ["TopMetal1", 2064.88, 1400.0],
    ["TopMetal1", 2140.48, 100.0], ["TopMetal1", 2140.48, 200.0], ["TopMetal1", 2140.48, 300.0], ["TopMetal1", 2140.48, 400.0], ["TopMetal1", 2140.48, 500.0], ["TopMetal1", 2140.48, 600.0], ["TopMetal1", 2140.48, 700.0], ["TopMetal1", 2140.48, 800.0], ["TopMetal1", 2140.48, 900.0], ["TopMetal1", 2140.48, 1000.0], ["TopMetal1", 2140.48, 1100.0], ["TopMetal1", 2140.48, 1200.0], ["TopMetal1", 2140.48, 1300.0], ["TopMetal1", 2140.48, 1400.0],
    ["TopMetal1", 2216.08, 100.0], ["TopMetal1", 2216.08, 200.0], ["TopMetal1", 2216.08, 300.0], ["TopMetal1", 2216.08, 400.0], ["TopMetal1", 2216.08, 500.0], ["TopMetal1", 2216.08, 600.0], ["TopMetal1", 2216.08, 700.0], ["TopMetal1", 2216.08, 800.0], ["TopMetal1", 2216.08, 900.0], ["TopMetal1", 2216.08, 1000.0], ["TopMetal1", 2216.08, 1100.0], ["TopMetal1", 2216.08, 1200.0], ["TopMetal1", 2216.08, 1300.0], ["TopMetal1", 2216.08, 1400.0],
    ["TopMetal1", 2291.68, 100.0], ["TopMetal1", 2291.68, 200.0], ["TopMetal1", 2291.68, 300.0], ["TopMetal1", 2291.68, 400.0], ["TopMetal1", 2291.68, 500.0], ["TopMetal1", 2291.68, 600.0], ["TopMetal1", 2291.68, 700.0], ["TopMetal1", 2291.68, 800.0], ["TopMetal1", 2291.68, 900.0], ["TopMetal1", 2291.68, 1000.0], ["TopMetal1", 2291.68, 1100.0], ["TopMetal1", 2291.68, 1200.0], ["TopMetal1", 2291.68, 1300.0], ["TopMetal1", 2291.68, 1400.0],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the clk_cfg flops and the rest of their scan chain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_port.core_ack"]
reason = "request level into clk and acknowledge level into clk_cfg, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.acc_we", "u_cfg_port.acc_addr", "u_cfg_port.acc_wdata", "u_cfg_port.core_rdata"]
reason = "held by the handshake: the core reads the request registers only after the synchronized request, and the port samples the read data only while the synchronized acknowledge is high"

# Reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode the pins bypass the reset synchronizers and the tester holds them inactive while shifting"

[decks]
extra_rules = false

# The SRAMs' Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is 1 pF, which no
# wire meets. The pins' delay tables end at 0.064 pF, the limit that was meant.
[[timing.macro_pin]]
name = ["u_history.g_bank*.u_bank.u_sram/A_DOUT*", "u_rls.u_matrix.u_macro/A_DOUT*"]
reason = "Liberty limit in the wrong unit (6.4e-14 pF); held to the tables' 0.064 pF"

# Write data above bit 22 reaches no register: the widest writable field is P_INIT[22:0].
[[allow]]
what = "unread_input"
names = ["cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field of the map lies above bit 22, so these write-data bits are ignored by design"

# The finger beat's reserved field is ignored, as the interface specification states.
[[allow]]
what = "unread_input"
names = ["fin_data[44]", "fin_data[45]", "fin_data[46]", "fin_data[47]"]
reason = "bits 47 to 44 of a finger beat are reserved and ignored"
