# laypnr options that the plain layout commands lack, read by flow/corners.tcl as tool_options(STEP)

# Clock tree
# Timed, laypnr's tree builder clocks the SRAMs up to 0.45 ns ahead of their registers to buy read time,
# which their 1 ns input hold then pays back in buffers; -no_timing keeps it off the data paths. Gates are
# not cloned (no -clone_clock_gates), since the flow gathers them at the root and copies beside their
# registers would draw the always-running tree out across the block again. -max_skew bounds the balance,
# since unbounded it spends skew on timing.
set tool_options(clock_tree) {-max_skew 0.4 -no_timing}
