# grake4, the four-delay derivative: grake's RTL with NUM_DELAYS set to 4 by its own top

SYNTH_FILE_LIST := rtl/grake4.f
SYNTH_SOURCES := $(RTL_SOURCES) rtl/grake4.sv
CONSTRAINTS := constraints/grake4/func.sdc constraints/grake4/shift.sdc
export SDC_FILE = $(abspath constraints/grake4/func.sdc)

# grake's units sit one level down, under u_grake
export DESIGN_PREFIX = u_grake.

# Four history banks in two facing pairs. The die is sized for 53% utilization at 1.6:1 until the
# outline is frozen.
FLOORPLAN_OPTIONS := --banks 4 --utilization 53 --aspect 1.6

# Spare groups on an 11 x 6 grid, about 180 um apart, for the smaller die
export SPARE_GRID = 11 6

# Run records and pictures
RUN_RECORDS := runs/grake4
