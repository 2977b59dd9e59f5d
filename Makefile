# Burin-GRAKE implementation flow: synthesis, floorplan, placement, clock tree, routing and GDS
# Tool commands are in tools/tools.mk. A stage reruns when the content of its inputs changes.

NUM_THREADS ?= 8
# grake, or grake4 (make DESIGN=grake4), whose own settings are in designs/grake4.mk
DESIGN ?= grake
RESULTS := build/$(DESIGN)
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export RESULTS_DIR = $(abspath $(RESULTS))
export SDC_FILE = $(abspath constraints/func.sdc)
export NUM_THREADS
export DESIGN_TOP = $(DESIGN)

include tools/tools.mk

RTL_SOURCES := $(shell test -f rtl/files.f && grep -v -E '^\s*(\#|//|\+|-|$$)' rtl/files.f)

SYNTH_FILE_LIST := rtl/files.f
SYNTH_SOURCES := $(RTL_SOURCES)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
FLOORPLAN_OPTIONS :=
FLOORPLAN_TARGETS :=
DESIGN_SETTINGS :=
ifneq ($(DESIGN),grake)
DESIGN_SETTINGS := designs/$(DESIGN).mk
include $(DESIGN_SETTINGS)
endif
export RTL_FILE_LIST = $(abspath $(SYNTH_FILE_LIST))
export EQUIVALENCE_FILE_LIST = $(abspath $(SYNTH_FILE_LIST))
MACRO_LEFS := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
              $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
RUN_STAGE := scripts/run_stage.sh
LAYOUT_COMMON := flow/settings.tcl $(firstword $(CONSTRAINTS)) tools/tools.mk $(STAMPS)/layout_settings.txt
LAYOUT_CORNERS := $(LAYOUT_COMMON) flow/corners.tcl $(LAYOUT_OPTIONS)
PYTHON_EXE ?= python3
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
             $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
             $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds

.PHONY: all synth floorplan place cts route final gds clock-report early equivalence picture routed-picture check clean cases cases-check model-test verify FORCE
all: gds

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/7_dplace.def
cts: $(RESULTS)/8_cts.def
route: $(RESULTS)/10_droute.def
final: $(RESULTS)/final.def
gds: $(RESULTS)/final.gds

# Stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage whose
# inputs were touched but not changed is not run again.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The design's own layout settings, written again only when one changes
LAYOUT_SETTINGS := FLOORPLAN_OPTIONS DESIGN_PREFIX SPARE_GRID CLOCK_TREE_CELLS
$(STAMPS)/layout_settings.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@.new
	@$(foreach name,$(LAYOUT_SETTINGS),echo '$(name) = $($(name))' >> $@.new;)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The clock tree's own settings, read by that stage alone
TREE_SETTINGS := CLOCK_GATE_PADDING
$(STAMPS)/tree_settings.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@.new
	@$(foreach name,$(TREE_SETTINGS),echo '$(name) = $($(name))' >> $@.new;)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp,synth,$(SYNTH_FILE_LIST) $(SYNTH_SOURCES) $(CONSTRAINTS) tools/tools.mk $(SYNTH_SCRIPT)))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.v flow/floorplan.py flow/floorplan.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,pdn,$(RESULTS)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,scan,$(RESULTS)/3_pdn.odb flow/scan_insert.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,gplace,$(RESULTS)/4_scan.odb flow/global_place.tcl flow/spares.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,stitch,$(RESULTS)/5_gplace.odb flow/scan_stitch.tcl flow/scan_chains.py $(LAYOUT_COMMON)))
$(eval $(call stamp,dplace,$(RESULTS)/6_stitch.odb flow/detail_place.tcl flow/path_table.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,cts,$(RESULTS)/7_dplace.def $(RESULTS)/7_dplace.odb flow/clock_tree.tcl flow/gate_padding.tcl flow/shift_hold.tcl flow/path_table.tcl $(STAMPS)/tree_settings.txt \
    $(lastword $(CONSTRAINTS)) $(LAYOUT_CORNERS)))
$(eval $(call stamp,groute,$(RESULTS)/8_cts.odb flow/global_route.tcl flow/path_table.tcl $(LAYOUT_CORNERS)))
$(eval $(call stamp,droute,$(RESULTS)/9_groute.odb flow/detail_route.tcl $(LAYOUT_CORNERS)))
$(eval $(call stamp,fill,$(RESULTS)/10_droute.odb flow/fill.tcl $(LAYOUT_CORNERS)))
$(eval $(call stamp,eco,$(RESULTS)/11_fill.odb flow/eco.tcl flow/path_table.tcl $(LAYOUT_CORNERS)))
$(eval $(call stamp,gds,$(RESULTS)/final.def flow/gds.py))
$(eval $(call stamp,equivalence,$(RESULTS)/7_dplace.v $(SYNTH_FILE_LIST) $(SYNTH_SOURCES) $(TOOL_FILES)))

# Synthesis
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha256
	$(RUN_STAGE) 1_synth $(LOGS) $(SYNTH_COMMAND)

# Floorplan
$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(STAMPS)/floorplan.sha256
	python3 flow/floorplan.py --netlist $(RESULTS)/1_synth.v \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	    --size-tcl $(RESULTS)/floorplan_size.tcl --place-tcl $(RESULTS)/floorplan_place.tcl $(FLOORPLAN_OPTIONS)
	$(RUN_STAGE) 2_floorplan $(LOGS) $(PNR_COMMAND) flow/floorplan.tcl
	python3 scripts/utilization.py $(RESULTS)/2_floorplan.def $(addprefix --lef ,$(CHECK_LEFS)) \
	    > $(RESULTS)/2_floorplan_utilization.txt
	cat $(RESULTS)/2_floorplan_utilization.txt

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

# Clock tree
$(RESULTS)/8_cts.odb $(RESULTS)/8_cts.def &: $(STAMPS)/cts.sha256
	$(RUN_STAGE) 8_cts_tree $(LOGS) $(PNR_COMMAND) flow/clock_tree.tcl
	$(RUN_STAGE) 8_cts $(LOGS) $(PNR_COMMAND) flow/shift_hold.tcl

# Routing
$(RESULTS)/9_groute.odb: $(STAMPS)/groute.sha256
	$(RUN_STAGE) 9_groute $(LOGS) $(PNR_COMMAND) flow/global_route.tcl

$(RESULTS)/10_droute.odb $(RESULTS)/10_droute.def &: $(STAMPS)/droute.sha256
	$(RUN_STAGE) 10_droute $(LOGS) $(PNR_COMMAND) flow/detail_route.tcl

$(RESULTS)/11_fill.odb: $(STAMPS)/fill.sha256
	$(RUN_STAGE) 11_fill $(LOGS) $(PNR_COMMAND) flow/fill.tcl

# The ECO stage writes the final database, repaired or copied
$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v &: $(STAMPS)/eco.sha256
	$(RUN_STAGE) 12_eco $(LOGS) $(PNR_COMMAND) flow/eco.tcl

# GDS
$(RESULTS)/final.gds: $(STAMPS)/gds.sha256
	$(RUN_STAGE) 13_gds $(LOGS) $(PYTHON_EXE) flow/gds.py --def $(RESULTS)/final.def \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	    $(addprefix --gds ,$(GDS_FILES)) --top $(DESIGN) --out $(RESULTS)/final.gds

# Clock report on the tree and on the routed layout, at both corners
CLOCK_LIMITS ?= 2.7 0.6 0.1
clock-report: $(RESULTS)/8_cts.def $(RESULTS)/final.def
	@status=0; \
	for corner in slow fast; do \
	    for layout in 8_cts final; do \
	        routed=$$([ $$layout = final ] && echo 1 || echo 0); \
	        echo "== $$layout $$corner"; \
	        CLOCK_DEF=$(RESULTS_DIR)/$$layout.def CLOCK_CORNER=$$corner CLOCK_ROUTED=$$routed \
	            CLOCK_LIMITS="$(CLOCK_LIMITS)" $(PNR_COMMAND) scripts/clock_report.tcl \
	            > $(LOGS)/clock_$${layout}_$$corner.log 2>&1 || status=1; \
	        grep -v -e '^\[' -e '^read ' -e '^generated-by' $(LOGS)/clock_$${layout}_$$corner.log; \
	    done; \
	done; \
	exit $$status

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
# Spares: every cell of the design within SPARE_REACH um of a spare of each kind, and every stage after
# global placement keeps them as placed
SPARE_GROUPS ?= 76
SPARE_REACH ?= 150
spares_check = python3 scripts/check_spares.py $(1) $(addprefix --lef ,$(CHECK_LEFS)) --groups $(SPARE_GROUPS) \
	--reach $(SPARE_REACH) --reference $(RESULTS)/5_gplace.def

check: $(RESULTS)/7_dplace.def
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(addprefix --lef ,$(MACRO_LEFS)) $(FLOORPLAN_TARGETS) $(RESULTS)/7_dplace.def
	$(call spares_check,$(RESULTS)/7_dplace.def)

early: $(RESULTS)/7_dplace.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/7_dplace.def --out build/signoff/$(DESIGN).early

equivalence: $(RESULTS)/equivalence/pass
$(RESULTS)/equivalence/pass: $(STAMPS)/equivalence.sha256
	$(RUN_STAGE) equivalence $(LOGS) $(EQUIVALENCE_COMMAND) $(RESULTS)/7_dplace.v
	touch $@

# Synthesized netlist against the RTL of an earlier release, for RTL edits that must leave the logic as it
# was. It runs outside CI, whose clone may lack the tag.
RTL_BASELINE ?= v1.2
RTL_BASELINE_TREE := build/rtl_baseline/$(RTL_BASELINE)

.PHONY: rtl-unchanged
rtl-unchanged: $(RESULTS)/1_synth.v
	rm -rf $(RTL_BASELINE_TREE)
	mkdir -p $(RTL_BASELINE_TREE)
	git archive $(RTL_BASELINE) rtl | tar -x -C $(RTL_BASELINE_TREE)
	tools/rtl_equivalence.sh $(RTL_BASELINE_TREE) $(RESULTS)/1_synth.v

RUN_RECORDS ?= runs
picture: $(RUN_RECORDS)/placed.png
$(RUN_RECORDS)/placed.png: $(RESULTS)/7_dplace.def flow/picture.tcl
	mkdir -p $(RUN_RECORDS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	    openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

routed-picture: $(RUN_RECORDS)/routed.png
$(RUN_RECORDS)/routed.png: $(RESULTS)/final.def flow/picture.tcl
	mkdir -p $(RUN_RECORDS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	    PICTURE_RESOLUTION=2.5 openroad -exit -no_splash flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1

clean:
	rm -rf $(RESULTS)

FORCE:

# Long runs
# The long case is generated into the build folder rather than committed, since it runs to several
# megabytes. The bench reads tests/cases/NAME from its working directory, so it runs from $(LONG).
LONG := build/long
LONG_WINDOWS ?= 320
LONG_JOBS ?= 2
LONG_CASE := $(LONG)/tests/cases/long_rate
LONG_BENCH := $(LONG)/obj/grake_tb
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v

.PHONY: long-rate

$(LONG_BENCH): rtl/files.f $(RTL_SOURCES) tb/grake_tb.sv
	@mkdir -p $(LONG)
	verilator --binary --timing -Wno-fatal -j $(LONG_JOBS) +define+FUNCTIONAL --top-module grake_tb \
	    -Mdir $(LONG)/obj -o grake_tb -f rtl/files.f $(KIT_MODELS) tb/grake_tb.sv \
	    > $(LONG)/build.log 2>&1 || { tail -20 $(LONG)/build.log; exit 1; }

# The window count is part of the case, so a new LONG_WINDOWS writes it again.
$(LONG)/windows: FORCE
	@mkdir -p $(@D)
	@echo $(LONG_WINDOWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LONG_CASE)/program.hex $(LONG_CASE)/expect.hex &: model/gen_long.py model/gen_cases.py model/grake_model.py \
                                                   $(LONG)/windows
	rm -rf $(LONG_CASE)
	python3 model/gen_long.py --windows $(LONG_WINDOWS) --out $(LONG_CASE)

long-rate: $(LONG_BENCH) $(LONG_CASE)/program.hex
	cd $(LONG) && obj/grake_tb +test=long_rate > long_rate.log 2>&1; status=$$?; \
	    grep -E '^(grake_tb:|FIGURE|BENCH|- Verilator:)' long_rate.log; \
	    if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' long_rate.log || ! grep -q '^BENCH PASS' long_rate.log; then \
	        tail -3 long_rate.log; echo "long-rate: failed with exit status $$status, see $(LONG)/long_rate.log"; exit 1; \
	    fi

# Strict read of the RTL
# Every file of rtl/files.f is read to IEEE 1800-2017 by slang, the SystemVerilog frontend of Yosys, with the
# simulation-only checks included. The read stops once the design is compiled, because the later lowering to
# cells refuses $$error in a clocked block. The kit's cells are black boxes from the Liberty, since the specify
# blocks of their models do not pass this reader. STRICT_TREE reads another tree that holds rtl/.
STRICT := build/strict
STRICT_TREE ?= .
STRICT_OPTIONS := --std 1800-2017 --no-synthesis-define --ast-compilation-only -D FUNCTIONAL
STRICT_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
STRICT_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: strict-read
strict-read:
	@mkdir -p $(STRICT)
	@log=$(abspath $(STRICT))/read.log; \
	(cd $(STRICT_TREE) && yosys -p "read_liberty -lib $(STRICT_CELLS); read_slang $(STRICT_OPTIONS) -f rtl/files.f $(STRICT_MODELS)") \
	    > $$log 2>&1; status=$$?; \
	grep -E -A2 ': (error|warning): ' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^Build succeeded: 0 errors, 0 warnings$$' $$log; then \
	    echo "strict-read: FAIL with exit status $$status, see $(STRICT)/read.log"; exit 1; \
	fi; \
	echo "strict-read: PASS, $$(grep -c -v -E '^\s*(#|//|$$)' $(STRICT_TREE)/rtl/files.f) files read with no error or warning"

# Project checks
# The checks read the placed design by default. For the routed one, give CHECK_NETLIST, CHECK_DEF and
# CHECK_SPEF, e.g. make power CHECK_NETLIST=$(RESULTS)/final.v CHECK_DEF=$(RESULTS)/final.def
# CHECK_SPEF=... Results and logs go to build/checks.
include tools/sim.mk

CHECKS ?= build/checks
BENCH_DEFINES ?=
DESIGN_RTL ?= $(RTL_SOURCES)
CASES ?= tests/cases
CHECK_SYNTH ?= $(RESULTS)/1_synth.v
CHECK_NETLIST ?= $(RESULTS)/7_dplace.v
CHECK_DEF ?= $(RESULTS)/7_dplace.def
CHECK_FLOORPLAN ?= $(RESULTS)/2_floorplan.def
CHECK_SPEF ?=
CHECK_CHAINS ?= $(RESULTS)/scan_chains.tcl
CHECK_THREADS ?= 2
GATED_SHARE_LIMIT ?= 97
UTILIZATION_LIMIT ?= 100
POWER_RUNS := workload five_codes idle
POWER_LIMITS ?= five_codes 70 idle 15
POWER := $(CHECKS)/power

TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

.PHONY: project-checks cmul-corners survivors gated-share utilization spares reset-check scan-shift power
project-checks: gated-share utilization spares reset-check scan-shift power

# Simulation into a log: arguments log name, harness and the other sources and plusargs.
# It passes only on the harness's own PASS line.
define simulate
	@mkdir -p $(CHECKS)
	$(call sim_run,$(2)) $(3) tests/$(2).sv > $(CHECKS)/$(1).log 2>&1 \
	    || { grep -v warning $(CHECKS)/$(1).log | tail -n 20; exit 1; }
	@grep '^$(2): ' $(CHECKS)/$(1).log
	@grep -q '^$(2): PASS' $(CHECKS)/$(1).log
endef

# The spares that an ECO has taken into use (USED_SPARES) count as cells of the design, here and in the
# power check
USED_SPARES ?=
gated_share = python3 scripts/gated_share.py $(1) $(addprefix --liberty ,$(TYPICAL_LIBS)) --limit $(GATED_SHARE_LIMIT) \
	$(addprefix --used-spare ,$(USED_SPARES))

gated-share: $(CHECK_SYNTH) $(CHECK_NETLIST)
	for netlist in $^; do \
	    $(call gated_share,$$netlist) || exit 1; \
	done

# The reach is a target of the layout as placed, so a layout that a metal-only change has altered is
# judged by SPARES_DEF, the DEF it was made from.
SPARES_DEF ?= $(CHECK_DEF)
spares: $(SPARES_DEF)
	$(call spares_check,$<)

# The spare cells are placed with the first global placement, so the floorplan's figure with them takes
# them from CHECK_DEF.
utilization: $(CHECK_DEF) $(CHECK_FLOORPLAN)
	python3 scripts/utilization.py $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --max $(UTILIZATION_LIMIT)
	python3 scripts/utilization.py $(CHECK_FLOORPLAN) $(addprefix --lef ,$(CHECK_LEFS)) --spares-from $(CHECK_DEF)

reset-check: $(CHECK_SYNTH) $(CHECK_NETLIST)
	$(call simulate,reset_rtl,reset_check,$(BENCH_DEFINES) $(DESIGN_RTL) $(CHECK_MODELS))
	$(call simulate,reset_synth,reset_check,$(BENCH_DEFINES) $(CHECK_SYNTH) $(CHECK_MODELS))
	$(call simulate,reset_layout,reset_check,$(BENCH_DEFINES) $(CHECK_NETLIST) $(CHECK_MODELS))

# The complex multiplier of each lane against exact products at the operand corners
cmul-corners:
	$(call simulate,cmul_corners,cmul_corners,rtl/grake_cmul.sv rtl/clock_gate.sv $(CHECK_MODELS))

# Mutants that the bench passes, each built into its own copy of rtl/ from a patch in tests/survivors.
# Every bench run writes the output ports of the design and of each copy to a trace. A survivor must
# give the design's trace in every run, and the control, a mutant that the bench catches, must not.
SURVIVORS := $(CHECKS)/survivors
SURVIVOR_MUTANTS := bank1_clock record4_delays idle_sent run_count_reset
SURVIVOR_CONTROL := bank1_access
SURVIVOR_COPIES := $(sort design $(SURVIVOR_MUTANTS) $(SURVIVOR_CONTROL))
# Every case of the bench's runs, the follow-on cases (+then, a list) among them, each run alone by +test
BENCH_RUNS := $(shell sed -n 's/^ *"+test=\([a-z0-9_]*\)\( +then=\([a-z0-9_,]*\)\)\{0,1\}",\{0,1\}$$/\1 \3/p' design.json | tr , ' ')

$(SURVIVORS)/design/copied: rtl/files.f $(RTL_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl $(@D)/rtl
	touch $@

$(SURVIVORS)/%/copied: rtl/files.f $(RTL_SOURCES) tests/survivors/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl $(@D)/rtl
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < tests/survivors/$*.patch
	touch $@

# The simulator's exit status is kept for the compare, because the control's runs are meant to fail.
define survivor_run
$(SURVIVORS)/$(1)/$(2).trace: $(SURVIVORS)/$(1)/copied tb/grake_tb.sv tests/port_trace.sv \
                              tests/cases/$(2)/program.hex tests/cases/$(2)/expect.hex tools/sim.mk
	rm -f $$@ $$@.part $(SURVIVORS)/$(1)/$(2).status
	$$(call sim_run,port_trace) $$(addprefix $(SURVIVORS)/$(1)/,$$(RTL_SOURCES)) $$(CHECK_MODELS) \
	    tb/grake_tb.sv tests/port_trace.sv +test=$(2) +trace=$$@.part \
	    > $(SURVIVORS)/$(1)/$(2).log 2>&1; echo $$$$? > $(SURVIVORS)/$(1)/$(2).status
	tail -n 1 $$@.part 2>/dev/null | grep -q '^end ' || { grep -v warning $(SURVIVORS)/$(1)/$(2).log | tail -n 20; exit 1; }
	mv $$@.part $$@
endef

$(foreach copy,$(SURVIVOR_COPIES),$(foreach run,$(BENCH_RUNS),$(eval $(call survivor_run,$(copy),$(run)))))

survivors: $(foreach copy,$(SURVIVOR_COPIES),$(foreach run,$(BENCH_RUNS),$(SURVIVORS)/$(copy)/$(run).trace)) \
           scripts/survivors.sh
	scripts/survivors.sh $(SURVIVORS) "$(BENCH_RUNS)" "$(SURVIVOR_MUTANTS)" "$(SURVIVOR_CONTROL)"

# Formal proof of the update lane's two-cycle product
# sby runs from the top of a tree that holds rtl/ and formal/, the repository itself or a mutant's copy of both.
# A task passes only on its own PASS. A missing tool, an error, a time-out or an undecided proof fails it.
FORMAL := build/formal
FORMAL_TOOLS := sby yosys yosys-abc yices-smt2
FORMAL_SOURCES := formal/update_lane.sby formal/update_lane_proof.sv formal/kit_models.sv \
                  rtl/clock_gate.sv rtl/grake_cmul.sv rtl/grake_recip.sv rtl/sram_256x48.sv rtl/grake_rls.sv
FORMAL_TIMEOUT ?= 900
FORMAL_MUTANTS := word_phase_held early_capture
FORMAL_FAILS_word_phase_held := operand_load_apart
FORMAL_FAILS_early_capture := capture_enable_two_after_load

# Arguments: tree, work folder prefix and tasks. The prefix is taken in the tree, and the log goes beside
# the work folders. sby's exit status is not used, because each task's own status file decides.
define formal_run
	cd $(1) && timeout $(FORMAL_TIMEOUT) sby -f --prefix $(2) formal/update_lane.sby $(3) > $(2).log 2>&1 || true
endef

.PHONY: formal formal-tools formal-mutants
formal-tools:
	@for tool in $(FORMAL_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "formal: $$tool not found"; exit 1; }; \
	done

formal: formal-tools $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL)
	rm -rf $(FORMAL)/update_lane_prove $(FORMAL)/update_lane_reach
	$(call formal_run,.,$(FORMAL)/update_lane,prove reach)
	@grep -E 'summary: (engine|successful|  (failed|reached))|DONE' $(FORMAL)/update_lane.log | sed 's/^SBY [0-9:]* //'
	@for task in prove reach; do \
	    read -r result rest < $(FORMAL)/update_lane_$$task/status 2>/dev/null || result=MISSING; \
	    echo "formal: $$task $$result"; \
	    [ "$$result" = PASS ] || { echo "formal: FAIL, see $(FORMAL)/update_lane.log"; exit 1; }; \
	done
	@echo "formal: PASS"

# Each mutant must leave the proof undecided or failed, and the directed search must find a counterexample
# to the property that the mutant breaks.
$(FORMAL)/mutants/%/result: $(FORMAL_SOURCES) formal/mutants/%.patch | formal-tools
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl formal $(@D)/
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < formal/mutants/$*.patch
	$(call formal_run,$(@D),update_lane,prove search)
	@read -r proof rest < $(@D)/update_lane_prove/status 2>/dev/null || proof=MISSING; \
	read -r search rest < $(@D)/update_lane_search/status 2>/dev/null || search=MISSING; \
	failed=$$(sed -n 's/.*summary:   failed assertion update_lane_proof\.\([a-z_]*\) .*/\1/p' $(@D)/update_lane_search/logfile.txt | sort -u | tr '\n' ' '); \
	trace=$$(ls $(@D)/update_lane_search/engine_0/trace.vcd 2>/dev/null); \
	echo "formal-mutants: $* proof $$proof, search $$search on $$failed$${trace:+trace $$trace}"; \
	[ "$$proof" = UNKNOWN ] || [ "$$proof" = FAIL ] || { echo "formal-mutants: the proof of $* is not refuted"; exit 1; }; \
	[ "$$search" = FAIL ] && [ -n "$$trace" ] || { echo "formal-mutants: no counterexample for $*"; exit 1; }; \
	[ "$$failed" = "$(FORMAL_FAILS_$*) " ] || { echo "formal-mutants: $* fails $$failed, not $(FORMAL_FAILS_$*)"; exit 1; }; \
	echo "$$proof $$search $$failed" > $@

formal-mutants: $(foreach mutant,$(FORMAL_MUTANTS),$(FORMAL)/mutants/$(mutant)/result)
	@echo "formal-mutants: PASS, $(words $(FORMAL_MUTANTS)) mutants refuted"

# Proofs of STATUS.SATURATED and the miters of the surviving mutants
include formal/saturated.mk
include formal/survivors.mk
formal: formal-saturated
formal-mutants: formal-saturated-mutants

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/scan_lengths.txt
	python3 scripts/scan_lengths.py $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --plusargs $(CHECKS)/scan_lengths.txt
	$(call simulate,scan_shift,scan_shift,$(BENCH_DEFINES) $(CHECK_NETLIST) $(CHECK_MODELS) $$(cat $(CHECKS)/scan_lengths.txt))

# Power: the RTL run finds where the window starts, the netlist run records the activity from there.
# The split by unit and kind is written even when a ratio misses its limit. On the routed design (CHECK_SPEF
# given) it goes to doc/power_figures.rst, which the power report includes, else into the build folder.
POWER_FIGURES ?= $(if $(CHECK_SPEF),doc/power_figures.rst,$(POWER)/power_figures.rst)

power: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).pins.saif) scripts/power.tcl scripts/power_split.py
	rm -f $(POWER)/summary.tsv $(POWER)/*.instances.tsv $(POWER)/gated_share.log
	status=0; \
	POWER_DEF=$(abspath $(CHECK_DEF)) POWER_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) POWER_DIR=$(abspath $(POWER)) POWER_SCOPE=$(DESIGN) \
	POWER_RUNS="$(POWER_RUNS)" POWER_LIMITS="$(POWER_LIMITS)" POWER_MIN_ANNOTATED=95 POWER_USED_SPARES="$(USED_SPARES)" \
	    openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/power.tcl > $(POWER)/power.log 2>&1 || status=1; \
	grep '^power: ' $(POWER)/power.log || { grep -v INFO $(POWER)/power.log | tail -n 30; exit 1; }; \
	$(call gated_share,$(CHECK_NETLIST)) > $(POWER)/gated_share.log 2>&1 || status=1; \
	grep -E '^gated_share: (PASS|FAIL|[0-9])' $(POWER)/gated_share.log; \
	python3 scripts/power_split.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	    $(addprefix --liberty ,$(TYPICAL_LIBS)) --power-dir $(POWER) --runs "$(POWER_RUNS)" --limits "$(POWER_LIMITS)" \
	    --gated-share $(POWER)/gated_share.log $(addprefix --used-spare ,$(USED_SPARES)) --out $(POWER_FIGURES) || status=1; \
	exit $$status

# Split of the same power by group: every instance's power in each run, summed by register group, by the
# gate above each clock buffer and by the registers that each cell of logic feeds
.PHONY: power-split
power-split: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).pins.saif)
	test -n "$(CHECK_SPEF)" || { echo "power-split: give CHECK_SPEF, the split is of the routed design"; exit 1; }
	POWER_DEF=$(abspath $(CHECK_DEF)) POWER_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) POWER_DIR=$(abspath $(POWER)) POWER_SCOPE=$(DESIGN) \
	POWER_RUNS="$(POWER_RUNS)" openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/power_instances.tcl \
	    > $(POWER)/power_instances.log 2>&1 || { tail -n 20 $(POWER)/power_instances.log; exit 1; }
	python3 scripts/power_groups.py $(CHECK_NETLIST) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --dir $(POWER) --runs $(POWER_RUNS) --detail $(POWER)/split_detail.tsv > $(POWER)/split.tsv
	column -t -s "$$(printf '\t')" $(POWER)/split.tsv

$(POWER)/%.pins.saif: $(CHECK_NETLIST) $(CHECK_DEF) $(DESIGN_RTL) tb/grake_tb.sv tests/power_window.sv \
                      $(CASES)/%/program.hex scripts/saif_pins.py tools/sim.mk
	@mkdir -p $(POWER)
	$(call sim_run,power_window) $(BENCH_DEFINES) $(DESIGN_RTL) $(CHECK_MODELS) tb/grake_tb.sv tests/power_window.sv +test=$* \
	    > $(POWER)/$*.rtl.log 2>&1 || { tail -n 20 $(POWER)/$*.rtl.log; exit 1; }
	sed -n 's/^power_window: window start \([0-9]*\) ps$$/\1/p' $(POWER)/$*.rtl.log > $(POWER)/$*.start
	test -s $(POWER)/$*.start
	$(call sim_run,power_window) $(call sim_activity,$(POWER)/$*.saif,power_window.bench.dut,$$(cat $(POWER)/$*.start)) \
	    $(BENCH_DEFINES) $(CHECK_NETLIST) $(CHECK_MODELS) tb/grake_tb.sv tests/power_window.sv \
	    +test=$* +window_start_ps=$$(cat $(POWER)/$*.start) > $(POWER)/$*.netlist.log 2>&1 \
	    || { grep -v warning $(POWER)/$*.netlist.log | tail -n 20; exit 1; }
	grep '^power_window: window' $(POWER)/$*.netlist.log
	grep -q '^power_window: window end' $(POWER)/$*.netlist.log
	python3 scripts/saif_pins.py $(POWER)/$*.saif --def $(CHECK_DEF) --scope $(DESIGN) --out $@

# Hand-off views
# GDS, netlist, LEF abstract, a Liberty model for each corner, SPEF, the SDC of each mode and the scan chains
# of the routed layout. The typical session extracts the SPEF that the others read, so it runs first. The
# manifest names the commit and the hash of every view, so that figures read from the views can be traced
# to their layout.
VIEW_LAYOUT ?= $(RESULTS)
VIEWS = $(VIEW_LAYOUT)/views
VIEW_LOGS = $(VIEW_LAYOUT)/logs
VIEW_CORNERS := typ slow fast
VIEW_MODES := func shift
VIEW_FILES := $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(DESIGN).spef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) $(DESIGN)_scan_chains.tcl

.PHONY: views views-check

views: $(VIEW_LAYOUT)/final.gds $(VIEW_LAYOUT)/final.odb $(VIEW_LAYOUT)/final.v $(VIEW_LAYOUT)/scan_chains.tcl \
       flow/views.tcl $(CONSTRAINTS)
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    RESULTS_DIR=$(abspath $(VIEW_LAYOUT)) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEWS)) \
	        $(RUN_STAGE) views_$$corner $(VIEW_LOGS) $(PNR_COMMAND) flow/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    RESULTS_DIR=$(abspath $(VIEW_LAYOUT)) VIEW_CORNER=typ VIEW_MODE=$$mode VIEW_DIR=$(abspath $(VIEWS)) \
	        $(RUN_STAGE) views_$$mode $(VIEW_LOGS) $(PNR_COMMAND) flow/views.tcl || exit 1; \
	done
	cp $(VIEW_LAYOUT)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(VIEW_LAYOUT)/final.v $(VIEWS)/$(DESIGN).v
	cp $(VIEW_LAYOUT)/scan_chains.tcl $(VIEWS)/$(DESIGN)_scan_chains.tcl
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':(exclude)doc/*_figures.rst' ':(exclude)doc/*_layers.rst' 2>/dev/null || echo ' with uncommitted changes')"; \
	  echo "made $$(date -u '+%Y-%m-%d %H:%M UTC') from $(VIEW_LAYOUT)"; \
	  cd $(VIEWS) && sha256sum $(VIEW_FILES); } > $(VIEWS)/manifest.txt
	cat $(VIEWS)/manifest.txt

# Reads the views as the modem top would and holds them to the layout, the pin plan and the port budgets.
# What was read goes into tables that the integration notes include, also when a check fails.
VIEW_CLOCK_CORNER ?= 50
VIEW_FIGURES ?= doc/views_figures.rst
views-check:
	for reading in cell netlist; do \
	    VIEW_READ=$$reading VIEW_DIR=$(abspath $(VIEWS)) openroad -exit -no_splash -threads $(CHECK_THREADS) \
	        scripts/read_views.tcl > $(VIEW_LOGS)/views_read_$$reading.log 2>&1 || echo "exit status $$?" >> $(VIEW_LOGS)/views_read_$$reading.log; \
	done
	python3 scripts/check_views.py --views $(VIEWS) --def $(VIEW_LAYOUT)/final.def \
	    --name $(DESIGN) --config signoff/$(DESIGN).toml --limits signoff/$(DESIGN).limits.toml \
	    --clock-corner $(VIEW_CLOCK_CORNER) --layer-map $(PLATFORM_DIR)/sg13g2.map \
	    --read-log $(VIEW_LOGS)/views_read_cell.log --read-log $(VIEW_LOGS)/views_read_netlist.log --figures $(VIEW_FIGURES) \
	    > $(VIEW_LOGS)/views_check.log 2>&1; \
	    status=$$?; cat $(VIEW_LOGS)/views_check.log; exit $$status

# Sign-off
# The layout and its views, the sign-off command, and the clock report, the project checks and the views
# check on the routed layout. A failing part does not stop the others, and the target fails at the end.
SIGNOFF_OUT := build/signoff/$(DESIGN)
# --record writes the run's figures to runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=
ROUTED_CHECKS = CHECK_SYNTH=$(RESULTS)/1_synth.v CHECK_NETLIST=$(RESULTS)/final.v \
                CHECK_DEF=$(RESULTS)/final.def CHECK_SPEF=$(RESULTS)/views/$(DESIGN).spef \
                CHECK_CHAINS=$(RESULTS)/scan_chains.tcl SPARES_DEF=$(RESULTS)/final.def

# Supply feed points of the IR-drop check, where the assumed chip grid crosses the routed TopMetal1 straps
.PHONY: sources
sources: signoff/$(DESIGN).sources.toml

SOURCES_DEF ?= $(RESULTS)/final.def
signoff/$(DESIGN).sources.toml: $(SOURCES_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $< --out $@

.PHONY: signoff
signoff: gds
	$(MAKE) views sources
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) project-checks $(ROUTED_CHECKS) || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

# Mutant tests of STATUS.SATURATED, the RLS arithmetic and window-count runs, and proofs of the surviving
# mutants
include tests/saturated_mutants.mk
include tests/rls.mk
include tests/record.mk
include tools/survivors.mk

# Four-delay derivative grake4: function and formal targets
include $(wildcard tests/grake4.mk formal/grake4.mk formal/grake4_mutants.mk)
