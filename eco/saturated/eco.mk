# SATURATED (STATUS bit 3) as a metal-only ECO of release 1.2
# The change lives beside the released design: its RTL is rebuilt from the patch into the build folder.

ECO_SATURATED := build/eco/saturated
ECO_SATURATED_RTL := $(addprefix $(ECO_SATURATED)/,$(RTL_SOURCES))

.PHONY: eco-rtl eco-bench

# A copy of rtl/ with the patch, which must apply with no fuzz
eco-rtl: $(ECO_SATURATED)/rtl/files.f

$(ECO_SATURATED)/rtl/files.f: rtl/files.f $(RTL_SOURCES) eco/saturated/rtl.patch
	rm -rf $(@D)
	mkdir -p $(ECO_SATURATED)
	cp -R rtl $(@D)
	rm $(@D)/files.f
	patch -d $(ECO_SATURATED) -p1 -F0 -s --no-backup-if-mismatch < eco/saturated/rtl.patch
	sed 's|^rtl/|$(ECO_SATURATED)/rtl/|' rtl/files.f > $@.part
	mv $@.part $@

# The bench's twelve runs on the patched RTL. The watch masks bit 3 of STATUS reads, which the bench
# expects at 0, and reports the saturated symbols and the reads that saw the bit.
$(ECO_SATURATED)/bench/%.log: $(ECO_SATURATED)/rtl/files.f tb/grake_tb.sv eco/saturated/status_watch.sv \
                              tests/cases/%/program.hex tests/cases/%/expect.hex tools/sim.mk
	@mkdir -p $(@D)
	$(call sim_run,status_watch) $(ECO_SATURATED_RTL) $(CHECK_MODELS) tb/grake_tb.sv eco/saturated/status_watch.sv \
	    +test=$* > $@.part 2>&1 || { grep -v warning $@.part | tail -n 20; exit 1; }
	grep -q '^BENCH PASS' $@.part && grep -q '^status_watch: [0-9]' $@.part || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

eco-bench: $(foreach run,$(BENCH_RUNS),$(ECO_SATURATED)/bench/$(run).log)
	@for run in $(BENCH_RUNS); do \
	    echo "eco-bench: $$run $$(sed -n 's/^status_watch: \([0-9]\)/\1/p' $(ECO_SATURATED)/bench/$$run.log)"; \
	done

# Netlist edit
# The change list applied to the synthesized netlist of the release, which spares leave as it is. The routed
# netlist of the change is the ECO stage's (make eco-layout).
ECO_SATURATED_BASE ?= $(RESULTS)/1_synth.v
ECO_SATURATED_EDITS := $(ECO_SATURATED)/1_synth_eco.v

.PHONY: eco-netlist eco-equivalence eco-formal eco-prove
eco-netlist: $(ECO_SATURATED_EDITS)

$(ECO_SATURATED)/1_synth_eco.v: $(ECO_SATURATED_BASE) eco/saturated/changes.txt eco/saturated/edit_netlist.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 eco/saturated/edit_netlist.py --changes eco/saturated/changes.txt --netlist $< --out $@.part
	mv $@.part $@

# Proof
# The taps of the saturation carry marker_push as well, so the edited netlist computes the set condition
# c_done && (saturated || marker_push). The equivalence proves it equal to the patched RTL in that form,
# through a synthesis of that form, and the formal proof shows that c_done and marker_push are never high
# together from reset, so the two forms agree.
ECO_NETLIST_FORM := $(ECO_SATURATED)/netlist_form

$(ECO_NETLIST_FORM)/rtl/files.f: $(ECO_SATURATED)/rtl/files.f eco/saturated/netlist_form.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R $(ECO_SATURATED)/rtl/. $(@D)/
	rm $(@D)/files.f
	patch -d $(ECO_NETLIST_FORM) -p1 -F0 -s --no-backup-if-mismatch < eco/saturated/netlist_form.patch
	sed 's|^rtl/|$(ECO_NETLIST_FORM)/rtl/|' rtl/files.f > $@.part
	mv $@.part $@

$(ECO_NETLIST_FORM)/synth/1_synth.v: $(ECO_NETLIST_FORM)/rtl/files.f $(CONSTRAINTS) tools/tools.mk $(SYNTH_SCRIPT)
	rm -rf $(@D)
	mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(@D)) RTL_FILE_LIST=$(abspath $<) $(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }

eco-equivalence: $(ECO_SATURATED)/equivalence.pass
$(ECO_SATURATED)/equivalence.pass: $(ECO_NETLIST_FORM)/synth/1_synth.v $(ECO_SATURATED_EDITS) $(ECO_SATURATED)/final.v \
                                   $(ECO_EQUIVALENCE_SCRIPT) tools/eco.mk
	rm -f $@
	$(ECO_EQUIVALENCE_COMMAND) $(ECO_NETLIST_FORM)/rtl/files.f $(ECO_NETLIST_FORM)/synth $(ECO_SATURATED)/1_synth_eco.v \
	    $(ECO_SATURATED)/equivalence $(ECO_SATURATED)/final.v \
	    > $(ECO_SATURATED)/equivalence.log 2>&1 \
	    || { grep -v -e 'at work' -e '^Warning' $(ECO_SATURATED)/equivalence.log | tail -n 20; exit 1; }
	grep '^$(notdir $(ECO_EQUIVALENCE_SCRIPT))' $(ECO_SATURATED)/equivalence.log
	touch $@

# The proof on the combiner of that form, and on a copy whose marker goes ahead of every symbol, which
# must fail
ECO_FORMAL := $(ECO_SATURATED)/formal
ECO_FORMAL_FILES := formal/kit_models.sv eco/saturated/marker_apart.sv eco/saturated/marker_apart.sby

define eco_formal_run
	rm -rf $(1)
	mkdir -p $(1)
	cp formal/kit_models.sv eco/saturated/marker_apart.sv $(2)/clock_gate.sv $(2)/grake_combiner.sv $(1)/
	cd $(1) && timeout 900 sby -f --prefix marker_apart $(abspath eco/saturated/marker_apart.sby) prove \
	    > marker_apart.log 2>&1 || true
	@read -r result rest < $(1)/marker_apart_prove/status 2>/dev/null || result=MISSING; echo "$$result" > $(1)/result
endef

$(ECO_FORMAL)/design/result: $(ECO_NETLIST_FORM)/rtl/files.f $(ECO_FORMAL_FILES)
	$(call eco_formal_run,$(@D),$(ECO_NETLIST_FORM)/rtl)

$(ECO_FORMAL)/marker_every_symbol/result: $(ECO_NETLIST_FORM)/rtl/files.f $(ECO_FORMAL_FILES) \
                                          eco/saturated/marker_every_symbol.patch
	rm -rf $(ECO_FORMAL)/marker_every_symbol.rtl
	mkdir -p $(ECO_FORMAL)/marker_every_symbol.rtl
	cp -R $(ECO_NETLIST_FORM)/rtl $(ECO_FORMAL)/marker_every_symbol.rtl/
	patch -d $(ECO_FORMAL)/marker_every_symbol.rtl -p1 -F0 -s --no-backup-if-mismatch \
	    < eco/saturated/marker_every_symbol.patch
	$(call eco_formal_run,$(@D),$(ECO_FORMAL)/marker_every_symbol.rtl/rtl)

eco-formal: $(ECO_FORMAL)/design/result $(ECO_FORMAL)/marker_every_symbol/result
	@read -r proof < $(ECO_FORMAL)/design/result; read -r mutant < $(ECO_FORMAL)/marker_every_symbol/result; \
	trace=$$(ls $(ECO_FORMAL)/marker_every_symbol/marker_apart_prove/engine_0/trace.vcd 2>/dev/null); \
	echo "eco-formal: marker_apart $$proof, marker_every_symbol $$mutant$${trace:+ with trace $$trace}"; \
	[ "$$proof" = PASS ] || { echo "eco-formal: the proof does not pass, see $(ECO_FORMAL)/design/marker_apart.log"; exit 1; }; \
	[ "$$mutant" = FAIL ] && [ -n "$$trace" ] || { echo "eco-formal: the mutant is not refuted"; exit 1; }

eco-prove: eco-equivalence eco-formal
