# grake4, the four-delay derivative: grake's RTL with NUM_DELAYS set to 4 by its own top

SYNTH_FILE_LIST := rtl/grake4.f
SYNTH_SOURCES := $(RTL_SOURCES) rtl/grake4.sv
CONSTRAINTS := constraints/grake4/func.sdc constraints/grake4/shift.sdc
export SDC_FILE = $(abspath constraints/grake4/func.sdc)

# grake's units sit one level down, under u_grake
export DESIGN_PREFIX = u_grake.

# Four history banks in two facing pairs. The outline was sized for 53% utilization at 1.6:1 by the first
# full pass (--utilization 53 --aspect 1.6) and is frozen since, so it no longer follows the netlist.
FLOORPLAN_OPTIONS := --banks 4 --die 2019.36 1262.52
FLOORPLAN_TARGETS := --banks 4 --die 2019.36 1262.52

# Spare groups
# On an 11 x 6 grid the cells at the south edge just east of the matrix SRAM were 152.6 um from the
# nearest spare of a kind, since the grid point over the SRAM's east end moves above it. With 13 columns
# one point falls beside that end and one into the channel west of the SRAM (73 groups).
export SPARE_GRID = 13 6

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

# Delay behind the root gates
# Balanced at the root, the shallow branches took their delay as buffers ahead of the gates, in the part
# of the tree that runs in every cycle: 75 buffers there in run 2, drawing 0.42 mW of the 1.11 mW idle
# load. With the delay behind the gates, run 3 has 33 buffers there and 0.30 mW.
export CLOCK_GATE_PADDING = 1

# Project checks: the bench and harnesses take grake4 and its cases where GRAKE4 is defined
CHECKS := build/grake4_checks
BENCH_DEFINES := +define+GRAKE4
DESIGN_RTL := $(RTL_SOURCES) rtl/grake4.sv
CASES := tests/grake4/cases
SPARE_GROUPS := 73

# Views and power figures of the routed layout
VIEW_LAYOUT := $(RESULTS)
POWER_FIGURES := $(CHECKS)/power/power_figures.rst
VIEW_FIGURES := $(CHECKS)/views_figures.rst
