# Run from a folder that holds the four files below
[tasks]
prove

[options]
multiclock on
prove: mode prove
timeout 900

[engines]
prove: abc pdr

[script]
read_slang -Wno-unconnected-output-port --top marker_apart kit_models.sv clock_gate.sv grake_combiner.sv marker_apart.sv

# The wrapper's registers on global_clock step with the solver. Undriven bits become free values in every step.
formalff -clk2ff w:global_clock %co1 t:$dff %i
delete w:global_clock
setundef -undriven -anyseq
prep -top marker_apart

[files]
kit_models.sv
clock_gate.sv
grake_combiner.sv
marker_apart.sv
