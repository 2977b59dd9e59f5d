// Sources of grake4, the four-delay derivative: grake's files and the top that sets the delay count
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_256x48.sv
rtl/grake_cmul.sv
rtl/grake_recip.sv
rtl/grake_input.sv
rtl/grake_history.sv
rtl/grake_estimator.sv
rtl/grake_rls.sv
rtl/grake_weight.sv
rtl/grake_combiner.sv
rtl/grake_regs.sv
rtl/grake_cfg_port.sv
rtl/grake.sv
rtl/grake4.sv
