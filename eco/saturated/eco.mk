# SATURATED (STATUS bit 3) as a metal-only ECO of release 1.3's base layers
# rtl/ holds the change. The base layers are built from rtl/ with rtl.patch taken out (the Makefile's base RTL).

ECO_SATURATED := build/eco/saturated

# Netlist edit
# The change list applied to the base's synthesized netlist, which spares leave as it is. The routed netlist
# of the change is the ECO stage's (make eco-layout).
ECO_SATURATED_BASE ?= $(RESULTS)/1_synth.v
ECO_SATURATED_EDITS := $(ECO_SATURATED)/1_synth_eco.v

.PHONY: eco-netlist eco-equivalence
eco-netlist: $(ECO_SATURATED_EDITS)

$(ECO_SATURATED)/1_synth_eco.v: $(ECO_SATURATED_BASE) eco/saturated/changes.txt eco/saturated/edit_netlist.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 eco/saturated/edit_netlist.py --changes eco/saturated/changes.txt --netlist $< --out $@.part
	mv $@.part $@

# Proof
# rtl/ against a synthesis of its own, that synthesis against the edited netlist, and the edited netlist
# against the ECO's routed netlist. The set condition of rtl/ is written as the taps compute it, with
# marker_push, and formal/ proves that marker_push never meets c_done from reset.
ECO_SYNTH := $(ECO_SATURATED)/synth

$(ECO_SYNTH)/1_synth.v: rtl/files.f $(RTL_SOURCES) $(CONSTRAINTS) tools/tools.mk $(SYNTH_SCRIPT)
	rm -rf $(@D)
	mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(@D)) RTL_FILE_LIST=$(abspath rtl/files.f) $(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }

eco-equivalence: $(ECO_SATURATED)/equivalence.pass
$(ECO_SATURATED)/equivalence.pass: $(ECO_SYNTH)/1_synth.v $(ECO_SATURATED_EDITS) $(ECO_SATURATED)/final.v \
                                   $(ECO_EQUIVALENCE_SCRIPT) tools/eco.mk
	rm -f $@
	$(ECO_EQUIVALENCE_COMMAND) rtl/files.f $(ECO_SYNTH) $(ECO_SATURATED)/1_synth_eco.v \
	    $(ECO_SATURATED)/equivalence $(ECO_SATURATED)/final.v \
	    > $(ECO_SATURATED)/equivalence.log 2>&1 \
	    || { grep -v -e 'at work' -e '^Warning' $(ECO_SATURATED)/equivalence.log | tail -n 20; exit 1; }
	grep '^$(notdir $(ECO_EQUIVALENCE_SCRIPT))' $(ECO_SATURATED)/equivalence.log
	touch $@
