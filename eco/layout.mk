# Metal-only ECO of the routed layout, included by the Makefile

ECO ?= saturated
ECO_CHANGES ?= eco/$(ECO)/changes.txt
ECO_RESULTS := build/eco/$(ECO)
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_BASE := $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.gds
ECO_INPUTS := $(ECO_CHANGES) flow/metal_eco.tcl $(LAYOUT_CORNERS)

.PHONY: eco-layout eco-base-check
eco-layout: $(ECO_RESULTS)/final.gds

# The base layout is hashed into the stamp but is no prerequisite, so that an ECO never rebuilds the layout
# it was written for. A base that is missing stops the stage.
$(ECO_RESULTS)/layout.sha256: $(ECO_INPUTS) FORCE
	@for file in $(ECO_BASE); do \
	    test -f $$file || { echo "eco-layout: the base $$file is missing (make gds builds it)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(RESULTS)/final.odb $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v &: $(ECO_RESULTS)/layout.sha256
	rm -f $(ECO_RESULTS)/final.* $(ECO_RESULTS)/report.txt $(ECO_RESULTS)/drc.rpt $(ECO_RESULTS)/antennas.rpt
	ECO_DIR=$(abspath $(ECO_RESULTS)) ECO_CHANGES=$(abspath $(ECO_CHANGES)) \
	    $(RUN_STAGE) metal_eco $(ECO_LOGS) $(PNR_COMMAND) flow/metal_eco.tcl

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
ECO_CLOCK_SINKS ?= $(shell sed -n 's/^spare \(spare_g[0-9]*_\(flop\|clkgate\)\) .*/\1/p' $(ECO_CHANGES))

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

# The whole trial from the release's routed database: the stage, its checks and its sign-off
ECO_SIGNOFF_CHECKS := drc,lvs,antenna,routing,slack,electrical,clocks,frozen

.PHONY: eco-signoff eco-trial
eco-signoff: $(ECO_RESULTS)/final.gds
	signoff run signoff/grake_eco.toml -D eco=$(ECO) --only $(ECO_SIGNOFF_CHECKS) -j $(NUM_THREADS) \
	    --out build/signoff/grake_eco_$(ECO)

eco-trial:
	$(MAKE) eco-layout
	$(MAKE) eco-base-check
	$(MAKE) eco-clock-report
	$(MAKE) eco-prove
	$(MAKE) eco-test
	$(MAKE) eco-test-netlist ECO_NETLIST=$(ECO_RESULTS)/final.v
	$(MAKE) eco-signoff
