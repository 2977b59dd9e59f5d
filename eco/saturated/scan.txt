# Scan stitch of the SATURATED flag, read by the ECO stage with changes.txt
#
# The flag's spare flop (group 46) goes into chain 4 between u_estimator.h_snap[121] and h_snap[304], 21 um
# and 19 um from it, where the chain passes through the group. It takes the scan enable and the scan data of
# h_snap[304], whose scan input then moves to the flag. The three flops sit on leaves of clk that arrive
# within 0.01 ns of each other at the fast corner.
#
# The equivalence job's netlist edit reads changes.txt alone, since the synthesized netlist has no chains.

move spare_g46_flop/SCE u_estimator.h_snap[304]$_DFFE_PP_/SCE
move spare_g46_flop/SCD u_estimator.h_snap[304]$_DFFE_PP_/SCD
move u_estimator.h_snap[304]$_DFFE_PP_/SCD u_regs.saturated_flag
