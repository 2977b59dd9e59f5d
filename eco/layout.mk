# Metal-only ECO of the routed layout, included by the Makefile

ECO ?= saturated
ECO_CHANGES ?= eco/$(ECO)/changes.txt
ECO_SCAN ?= $(wildcard eco/$(ECO)/scan.txt)
ECO_LISTS := $(ECO_CHANGES) $(ECO_SCAN)
ECO_RESULTS := build/eco/$(ECO)
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_BASE := $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.gds $(RESULTS)/scan_chains.tcl
ECO_INPUTS := $(ECO_LISTS) flow/metal_eco.tcl $(LAYOUT_CORNERS)

.PHONY: eco-layout eco-base-check eco-spares
eco-layout: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/timing.txt $(ECO_RESULTS)/scan_chains.tcl

# The base layout is hashed into the stamp but is no prerequisite, so that an ECO never rebuilds the layout
# it was written for. A base that is missing stops the stage.
$(ECO_RESULTS)/layout.sha256: $(ECO_INPUTS) FORCE
	@for file in $(ECO_BASE); do \
	    test -f $$file || { echo "eco-layout: the base $$file is missing (make gds builds it)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(RESULTS)/final.odb $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/pins.txt &: \
        $(ECO_RESULTS)/layout.sha256
	rm -f $(ECO_RESULTS)/final.* $(ECO_RESULTS)/final_*.spef $(ECO_RESULTS)/report.txt $(ECO_RESULTS)/pins.txt \
	    $(ECO_RESULTS)/drc.rpt $(ECO_RESULTS)/antennas.rpt
	ECO_DIR=$(abspath $(ECO_RESULTS)) ECO_CHANGES="$(abspath $(ECO_LISTS))" \
	    $(RUN_STAGE) metal_eco $(ECO_LOGS) $(PNR_COMMAND) flow/metal_eco.tcl

# The base's parts that the ECO's reports read, hashed like the base database above
$(ECO_RESULTS)/base.sha256: FORCE
	@for file in $(ECO_BASE); do \
	    test -f $$file || { echo "eco-layout: the base $$file is missing (make gds builds it)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/scan_chains.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Timing report
# Parasitics and timing as sign-off has them, on the base and on the ECO layout: the base and the ECO's
# DEF are extracted once each, and every mode and corner is timed in a session of its own. The timer's
# own extraction reads more capacitance than sign-off's, so the open extractor reads the DEF here.
ECO_EXTRACTION = openroad -exit -no_splash -threads $(NUM_THREADS)
ECO_TIMING_RUNS := func_slow func_fast shift_slow shift_fast
eco_mode = $(word 1,$(subst _, ,$(1)))
eco_corner = $(word 2,$(subst _, ,$(1)))

$(ECO_RESULTS)/base_slow.spef $(ECO_RESULTS)/base_fast.spef &: $(ECO_RESULTS)/base.sha256 flow/eco_parasitics.tcl
	PARASITICS_DEF=$(abspath $(RESULTS)/final.def) PARASITICS_PREFIX=$(abspath $(ECO_RESULTS))/base \
	    $(RUN_STAGE) base_parasitics $(ECO_LOGS) $(ECO_EXTRACTION) flow/eco_parasitics.tcl

$(ECO_RESULTS)/final_slow.spef $(ECO_RESULTS)/final_fast.spef &: $(ECO_RESULTS)/final.def flow/eco_parasitics.tcl
	PARASITICS_DEF=$(abspath $<) PARASITICS_PREFIX=$(abspath $(ECO_RESULTS))/final \
	    $(RUN_STAGE) final_parasitics $(ECO_LOGS) $(ECO_EXTRACTION) flow/eco_parasitics.tcl

$(ECO_RESULTS)/timing/before/%.tsv: $(ECO_RESULTS)/base_slow.spef $(ECO_RESULTS)/base_fast.spef flow/eco_timing.tcl \
                                    $(CONSTRAINTS)
	@mkdir -p $(@D)
	TIMING_MODE=$(call eco_mode,$*) TIMING_CORNER=$(call eco_corner,$*) TIMING_DB=$(abspath $(RESULTS)/final.odb) \
	    TIMING_SPEF=$(abspath $(ECO_RESULTS))/base_$(call eco_corner,$*).spef TIMING_OUT=$(abspath $@) \
	    $(RUN_STAGE) timing_before_$* $(ECO_LOGS) $(PNR_COMMAND) flow/eco_timing.tcl

$(ECO_RESULTS)/timing/after/%.tsv: $(ECO_RESULTS)/final_slow.spef $(ECO_RESULTS)/final_fast.spef $(ECO_RESULTS)/pins.txt \
                                   flow/eco_timing.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	TIMING_MODE=$(call eco_mode,$*) TIMING_CORNER=$(call eco_corner,$*) TIMING_DB=$(abspath $(ECO_RESULTS)/final.odb) \
	    TIMING_SPEF=$(abspath $(ECO_RESULTS))/final_$(call eco_corner,$*).spef TIMING_OUT=$(abspath $@) \
	    TIMING_PINS=$(abspath $(ECO_RESULTS)/pins.txt) \
	    $(RUN_STAGE) timing_after_$* $(ECO_LOGS) $(PNR_COMMAND) flow/eco_timing.tcl

$(ECO_RESULTS)/timing.txt: $(foreach run,$(ECO_TIMING_RUNS),$(ECO_RESULTS)/timing/before/$(run).tsv \
                           $(ECO_RESULTS)/timing/after/$(run).tsv) scripts/eco_timing.py
	python3 scripts/eco_timing.py --before $(ECO_RESULTS)/timing/before --after $(ECO_RESULTS)/timing/after \
	    --out $@.part
	mv $@.part $@

# Scan chains of the ECO layout, traced in its netlist, in the form of the base's chain file
$(ECO_RESULTS)/scan_chains.tcl: $(ECO_RESULTS)/final.v $(ECO_RESULTS)/base.sha256 scripts/eco_chains.py scripts/netlist.py
	python3 scripts/eco_chains.py --base $(RESULTS)/scan_chains.tcl --netlist $< \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --out $@.part
	mv $@.part $@

# Spares left after the change, by kind, and the reach of those still free. A change takes the spares
# nearest its logic, so the reach that the base layout must meet is reported here and not judged.
eco-spares: $(ECO_RESULTS)/final.def scripts/check_spares.py
	python3 scripts/check_spares.py $< $(addprefix --lef ,$(CHECK_LEFS)) --groups $(SPARE_GROUPS) \
	    --reach $(SPARE_REACH) --report-reach --reference $(RESULTS)/5_gplace.def > $(ECO_RESULTS)/spares.txt 2>&1; \
	    status=$$?; cat $(ECO_RESULTS)/spares.txt; exit $$status

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def flow/gds.py
	$(RUN_STAGE) gds $(ECO_LOGS) $(PYTHON_EXE) flow/gds.py --def $< \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	    $(addprefix --gds ,$(GDS_FILES)) --top $(DESIGN) --out $@

# Every layer below Metal1, and every instance, as in the base
eco-base-check: $(ECO_RESULTS)/final.gds scripts/check_base_layers.py
	$(PYTHON_EXE) scripts/check_base_layers.py --base-gds $(RESULTS)/final.gds --base-def $(RESULTS)/final.def \
	    --gds $(ECO_RESULTS)/final.gds --def $(ECO_RESULTS)/final.def \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map --layer-names $(PLATFORM_DIR)/sg13g2.lyp --top $(DESIGN) \
	    > $(ECO_LOGS)/base_check.log 2>&1; \
	    status=$$?; cat $(ECO_LOGS)/base_check.log; exit $$status

# Clock report on the ECO's layout, with the spare flops and clock gates that the change clocks shown on
# their leaves
ECO_CLOCK_SINKS ?= $(shell sed -n 's/^spare \(spare_g[0-9]*_\(flop\|clkgate\)\) .*/\1/p' $(ECO_LISTS))

# Every spare that the change lists take into use
ECO_USED_SPARES ?= $(shell sed -n 's/^spare \(spare_g[0-9]*_[a-z0-9_]*\) .*/\1/p' $(ECO_LISTS))

.PHONY: eco-clock-report
eco-clock-report: $(ECO_RESULTS)/final.def
	@status=0; \
	for corner in slow fast; do \
	    echo "== eco $$corner"; \
	    CLOCK_DEF=$(abspath $<) CLOCK_CORNER=$$corner CLOCK_ROUTED=1 CLOCK_LIMITS="$(CLOCK_LIMITS)" \
	        CLOCK_SINKS="$(ECO_CLOCK_SINKS)" $(PNR_COMMAND) scripts/clock_report.tcl \
	        > $(ECO_LOGS)/clock_$$corner.log 2>&1 || status=1; \
	    grep -v -e '^\[' -e '^read ' -e '^generated-by' $(ECO_LOGS)/clock_$$corner.log; \
	done; \
	exit $$status

# The sign-off command's layout checks on the ECO layout, while working; make signoff runs them all
ECO_SIGNOFF_CHECKS := equiv,rtl,drc,lvs,antenna,routing,slack,electrical,clocks,frozen

.PHONY: eco-signoff
eco-signoff: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/1_synth_eco.v
	signoff run signoff/$(DESIGN).toml --only $(ECO_SIGNOFF_CHECKS) -j $(NUM_THREADS) --out build/signoff/eco_$(ECO)
