# SATURATED (STATUS bit 3) on the spare cells of the release layout
#
# spare SPARE NAME              the spare that cell NAME is made on
# cell NAME KIND PIN=NET ...    a gate of the spare's KIND, every pin named
# move INSTANCE/PIN NET         the pin leaves its net for NET
#
# NET is a net of the netlist, a net that a cell here drives, 0 or 1 for the ties of the spare's group, or
# INSTANCE/PIN for the net on that pin before any change. Repair renames nets between the synthesized and
# the routed netlist, so a tap whose net was renamed is given by a pin that it drives in both.
#
# The gates stand in three groups: 57 beside the combiner's output clamp, 61 beside the register file, and
# 46 beside the root of the clock tree, where the free-running leaves of clk end. Each net that runs to
# another group leaves its group through the group's 4x buffer.

# Saturation of the symbol in the cycle of its c_done (group 57)
spare spare_g57_nand2 saturated_i
spare spare_g57_xnor2 saturated_q
spare spare_g57_or2 saturated
spare spare_g57_and2 saturated_set
spare spare_g57_buf saturated_set_far
cell saturated_i nand2 A=_040372_ B=_100327_/B2 Y=saturated_i
cell saturated_q xnor2 A=_048849_ B=_107099_/A Y=saturated_q
cell saturated or2 A=saturated_i B=saturated_q X=saturated
cell saturated_set and2 A=u_combiner.c_done B=saturated X=saturated_set
cell saturated_set_far buf A=saturated_set X=saturated_set_far

# Hold unless a STATUS write has bit 3 at 1 (group 61)
spare spare_g61_nand2 status_write_3
spare spare_g61_or2 saturated_keep
spare spare_g61_buf saturated_keep_far
cell status_write_3 nand2 A=_001766_ B=u_cfg_port.acc_wdata[3] Y=status_write_3_n
cell saturated_keep or2 A=_001764_ B=status_write_3_n X=saturated_keep
cell saturated_keep_far buf A=saturated_keep X=saturated_keep_far

# Sticky flag on a free-running leaf of clk, with the core reset (group 46)
# Its SCD and SCE stay on the group's tie here, and scan.txt stitches them into a chain.
spare spare_g46_and2 saturated_hold
spare spare_g46_nor2 saturated_next_n
spare spare_g46_inv saturated_next
spare spare_g46_flop saturated_flag
spare spare_g46_buf saturated_flag_far
cell saturated_hold and2 A=u_regs.saturated_flag B=saturated_keep_far X=saturated_hold
cell saturated_next_n nor2 A=saturated_set_far B=saturated_hold Y=saturated_next_n
cell saturated_next inv A=saturated_next_n Y=saturated_next
cell saturated_flag flop D=saturated_next SCD=0 SCE=0 CLK=u_cfg_port.acc_valid$_DFF_PP0_/CLK RESET_B=u_cfg_port.acc_valid$_DFF_PP0_/RESET_B Q=u_regs.saturated_flag
cell saturated_flag_far buf A=u_regs.saturated_flag X=saturated_flag_far

# STATUS read, bit 3 (group 61)
spare spare_g61_mux2 status_read_3
cell status_read_3 mux2 A0=u_cfg_port.core_rdata[3]$_DFF_PP0_/D A1=saturated_flag_far S=_001763_ X=status_read_3
move u_cfg_port.core_rdata[3]$_DFF_PP0_/D status_read_3
