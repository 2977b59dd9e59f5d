# Simulator commands of the project checks, included by the Makefile
# Kept apart from tools.mk, whose hash decides whether the flow's stages run again.

POPPY ?= poppy
SIM_THREADS ?= 2

# A run of the top module given, in four states; sources and plusargs follow.
# The SRAM models take FUNCTIONAL, and the cell models run without their specify blocks.
sim_run = $(POPPY) sim --threads $(SIM_THREADS) +define+FUNCTIONAL -nospecify --top $(1)

# Activity of a window for the power estimate: arguments file, scope, start in ps
# Flops without a reset start from seeded random values, so that their logic is not X all along.
sim_activity = -initreg random:1 --activity $(1) --activity-scope $(2) --activity-from $(3)
