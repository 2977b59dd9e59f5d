# SATURATED (STATUS bit 3) on the netlist of release 1.2
#
# cell NAME KIND PIN=NET ...   a spare cell of KIND with every input given
# move INSTANCE/PIN NET         the pin leaves its net for NET
#
# NET is a net of the netlist, a net made here, 0 for the tie-low of the spare's group, or INSTANCE/PIN for
# the net on that pin before any change. Nets named _NNNNNN_ are checked to carry the same logic in the
# synthesized and the routed netlist.

# Saturation of the symbol in the cycle of its c_done
cell saturated_i nand2 A=_040372_ B=_045597_ Y=saturated_i
cell saturated_q xnor2 A=_048849_ B=_052370_ Y=saturated_q
cell saturated or2 A=saturated_i B=saturated_q X=saturated
cell saturated_set and2 A=u_combiner.c_done B=saturated X=saturated_set

# Sticky flag, cleared by a STATUS write with bit 3 at 1
cell status_write_3 nand2 A=_001766_ B=u_cfg_port.acc_wdata[3] Y=status_write_3_n
cell saturated_keep or2 A=_001764_ B=status_write_3_n X=saturated_keep
cell saturated_hold and2 A=u_regs.saturated_flag B=saturated_keep X=saturated_hold
cell saturated_next_n nor2 A=saturated_set B=saturated_hold Y=saturated_next_n
cell saturated_next inv A=saturated_next_n Y=saturated_next
cell saturated_flag flop D=saturated_next SCD=0 SCE=0 CLK=u_cfg_port.acc_valid$_DFF_PP0_/CLK RESET_B=u_regs.overrun_flag$_DFF_PP0_/RESET_B Q=u_regs.saturated_flag

# STATUS read, bit 3
cell status_read_3 mux2 A0=u_cfg_port.core_rdata[3]$_DFF_PP0_/D A1=u_regs.saturated_flag S=_001763_ X=status_read_3
move u_cfg_port.core_rdata[3]$_DFF_PP0_/D status_read_3
