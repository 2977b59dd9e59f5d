# Tool commands, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = $(GATESYN) $(SYNTH_SCRIPT)

# Layout stages: each script reads the previous stage's database
PNR_COMMAND = $(LAYPNR) -exit -no_splash -threads $(NUM_THREADS)
LAYOUT_OPTIONS := tools/layout_options.tcl
export LAYOUT_TOOL_OPTIONS = $(abspath $(LAYOUT_OPTIONS))

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_COMMAND = $(EQUIVALENCE_SCRIPT)

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(EQUIVALENCE_SCRIPT) $(LAYOUT_OPTIONS)
