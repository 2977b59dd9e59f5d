# laypnr options that the plain layout commands lack, read by flow/corners.tcl as tool_options(STEP)

# Clock tree
# Timed, laypnr's tree builder clocks the SRAMs up to 0.45 ns ahead of their registers to buy read time,
# which their 1 ns input hold then pays back in buffers; -no_timing keeps it off the data paths. Copies of
# the large unit gates (-clone_clock_gates) each drive a local subtree, which took the insertion delay
# from 2.7 to 2.3 ns. -max_skew bounds the balance, since unbounded it spends skew on timing.
set tool_options(clock_tree) {-max_skew 0.4 -clone_clock_gates -no_timing}
