# Burin-GRAKE implementation flow: synthesis, floorplan and placement
# Tool commands are in tools/tools.mk. A stage reruns when the content of its inputs changes.

NUM_THREADS ?= 8
DESIGN := grake
RESULTS := build/$(DESIGN)
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export RESULTS_DIR = $(abspath $(RESULTS))
export SDC_FILE = $(abspath constraints/func.sdc)
export RTL_FILE_LIST = $(abspath rtl/files.f)
export NUM_THREADS

include tools/tools.mk

RTL_SOURCES := $(shell test -f rtl/files.f && grep -v -E '^\s*(\#|//|\+|-|$$)' rtl/files.f)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
MACRO_LEFS := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
              $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
RUN_STAGE := scripts/run_stage.sh
LAYOUT_COMMON := flow/settings.tcl constraints/func.sdc tools/tools.mk

.PHONY: all synth floorplan place early equivalence picture check clean cases cases-check model-test verify FORCE
all: place

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/7_dplace.def

# Stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage whose
# inputs were touched but not changed is not run again.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,rtl/files.f $(RTL_SOURCES) $(CONSTRAINTS) tools/tools.mk $(SYNTH_SCRIPT)))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.v flow/floorplan.py flow/floorplan.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,pdn,$(RESULTS)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,scan,$(RESULTS)/3_pdn.odb flow/scan_insert.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,gplace,$(RESULTS)/4_scan.odb flow/global_place.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,stitch,$(RESULTS)/5_gplace.odb flow/scan_stitch.tcl flow/scan_chains.py $(LAYOUT_COMMON)))
$(eval $(call stamp,dplace,$(RESULTS)/6_stitch.odb flow/detail_place.tcl flow/path_table.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,equivalence,$(RESULTS)/7_dplace.v rtl/files.f $(RTL_SOURCES) $(TOOL_FILES)))

# Synthesis
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha256
	$(RUN_STAGE) 1_synth $(LOGS) $(SYNTH_COMMAND)

# Floorplan
$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(STAMPS)/floorplan.sha256
	python3 flow/floorplan.py --netlist $(RESULTS)/1_synth.v \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	    --size-tcl $(RESULTS)/floorplan_size.tcl --place-tcl $(RESULTS)/floorplan_place.tcl
	$(RUN_STAGE) 2_floorplan $(LOGS) $(PNR_COMMAND) flow/floorplan.tcl

# Placement
$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(RUN_STAGE) 3_pdn $(LOGS) $(PNR_COMMAND) flow/pdn.tcl

$(RESULTS)/4_scan.odb: $(STAMPS)/scan.sha256
	$(RUN_STAGE) 4_scan $(LOGS) $(PNR_COMMAND) flow/scan_insert.tcl

$(RESULTS)/5_gplace.odb: $(STAMPS)/gplace.sha256
	$(RUN_STAGE) 5_gplace $(LOGS) $(PNR_COMMAND) flow/global_place.tcl

$(RESULTS)/6_stitch.odb: $(STAMPS)/stitch.sha256
	$(RUN_STAGE) 6_stitch $(LOGS) $(PNR_COMMAND) flow/scan_stitch.tcl

$(RESULTS)/7_dplace.def $(RESULTS)/7_dplace.v &: $(STAMPS)/dplace.sha256
	$(RUN_STAGE) 7_dplace $(LOGS) $(PNR_COMMAND) flow/detail_place.tcl

# Model, cases and bench
cases:
	python3 model/gen_cases.py

cases-check:
	rm -rf $(RESULTS)/cases-check
	python3 model/gen_cases.py --out $(RESULTS)/cases-check
	diff -r -x README.rst tests/cases $(RESULTS)/cases-check

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

verify:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/$(DESIGN).verify

# Checks
check: $(RESULTS)/7_dplace.def
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(addprefix --lef ,$(MACRO_LEFS)) $(RESULTS)/7_dplace.def

early: $(RESULTS)/7_dplace.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/7_dplace.def --out build/signoff/$(DESIGN).early

equivalence: $(RESULTS)/equivalence/pass
$(RESULTS)/equivalence/pass: $(STAMPS)/equivalence.sha256
	$(RUN_STAGE) equivalence $(LOGS) $(EQUIVALENCE_COMMAND) $(RESULTS)/7_dplace.v
	touch $@

picture: runs/placed.png
runs/placed.png: $(RESULTS)/7_dplace.def flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	    openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

clean:
	rm -rf $(RESULTS)

FORCE:
