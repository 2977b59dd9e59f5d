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

# Supply feed points from the routed layout
SOURCES_DEF := $(RESULTS)/final.def

# Clock tree cells
# Left to choose, the tree builder keeps this block's tree to the buffer family so that every way from the
# clock has alike cells, which it reports adds 31% to the tree's latency; the routed insertion delay was
# then 2.82 ns at the slow corner. grake's tree, built from buffers and inverters, is the model here.
export CLOCK_TREE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                          sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Project checks: the bench and harnesses take grake4 and its cases where GRAKE4 is defined
CHECKS := build/grake4_checks
BENCH_DEFINES := +define+GRAKE4
DESIGN_RTL := $(RTL_SOURCES) rtl/grake4.sv
CASES := tests/grake4/cases
SPARE_GROUPS := 62
