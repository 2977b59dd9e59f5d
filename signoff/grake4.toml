include = ["signoff/grake4.limits.toml", "signoff/grake4.sources.toml"]
design = "designs/grake4.json"

[files]
synth = "build/grake4/1_synth.v"
def = "build/grake4/final.def"
gds = "build/grake4/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grake4/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grake4/shift.sdc"]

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
from = ["u_grake.u_cfg_port.request_level", "u_grake.u_cfg_port.core_ack"]
reason = "request level into clk and acknowledge level into clk_cfg, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_grake.u_cfg_port.acc_we", "u_grake.u_cfg_port.acc_addr", "u_grake.u_cfg_port.acc_wdata", "u_grake.u_cfg_port.core_rdata"]
reason = "held by the handshake: the core reads the request registers only after the synchronized request, and the port samples the read data once, at the edge that raises cfg_ack with the request level and the synchronized acknowledge high. Only an access loads the read data and no reset clears it, and the core reset also clears the request level, so nothing is sampled for an access that the reset cut"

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
name = ["u_grake.u_history.g_bank*.u_bank.u_sram/A_DOUT*", "u_grake.u_rls.u_matrix.u_macro/A_DOUT*"]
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

# Function

# Hand-off views of run 3, as committed
[[rebuilt]]
committed = "views/grake4/grake4.lef"
built = "build/grake4/views/grake4.lef"

[[rebuilt]]
committed = "views/grake4/grake4_*.lib"
built = "build/grake4/views/grake4_*.lib"

# Power from the workload case alone, without the case that follows it in its bench run
[power]
workload = "+test=workload"
