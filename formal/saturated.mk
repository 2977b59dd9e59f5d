# Proofs of STATUS.SATURATED, included by the Makefile
# They take FORMAL_TIMEOUT and formal-tools from the update lane proof, and run like it from the top of a tree
# that holds rtl/ and formal/. A task passes only on its own status PASS.

FORMAL_SATURATED ?= build/formal/saturated
SATURATED_FLAG_SOURCES := formal/saturated_flag.sby formal/saturated_flag_proof.sv formal/kit_models.sv \
                          rtl/clock_gate.sv rtl/grake_regs.sv
MARKER_APART_SOURCES := formal/marker_apart.sby formal/marker_apart_proof.sv formal/kit_models.sv \
                        rtl/clock_gate.sv rtl/grake_combiner.sv

# Mutants: the proof that each breaks, the task that refutes it and the property that must fail
FORMAL_SATURATED_MUTANTS := clear_wins marker_every_symbol
FORMAL_SATURATED_PROOF_clear_wins := saturated_flag
FORMAL_SATURATED_TASK_clear_wins := prove
FORMAL_SATURATED_FAILS_clear_wins := set_wins_over_clear
FORMAL_SATURATED_PROOF_marker_every_symbol := marker_apart
FORMAL_SATURATED_TASK_marker_every_symbol := search
FORMAL_SATURATED_FAILS_marker_every_symbol := marker_apart

.PHONY: formal-saturated formal-saturated-mutants

# Arguments: proof and tasks
define saturated_run
	rm -rf $(@D)
	mkdir -p $(@D)
	timeout $(FORMAL_TIMEOUT) sby -f --prefix $(@D)/$(1) formal/$(1).sby $(2) > $(@D)/$(1).log 2>&1 || true
	@for task in $(2); do \
	    read -r result rest < $(@D)/$(1)_$$task/status 2>/dev/null || result=MISSING; \
	    echo "formal-saturated: $(1) $$task $$result"; \
	    [ "$$result" = PASS ] || { echo "formal-saturated: FAIL, see $(@D)/$(1).log"; exit 1; }; \
	done
	@touch $@
endef

$(FORMAL_SATURATED)/saturated_flag/result: $(SATURATED_FLAG_SOURCES) | formal-tools
	$(call saturated_run,saturated_flag,prove reach)

$(FORMAL_SATURATED)/marker_apart/result: $(MARKER_APART_SOURCES) | formal-tools
	$(call saturated_run,marker_apart,prove)

formal-saturated: $(FORMAL_SATURATED)/saturated_flag/result $(FORMAL_SATURATED)/marker_apart/result
	@echo "formal-saturated: PASS"

# Each mutant is a copy of rtl/ and formal/ with its patch. Its task must fail on the named property with a
# trace from reset.
$(FORMAL_SATURATED)/mutants/%/result: $(SATURATED_FLAG_SOURCES) $(MARKER_APART_SOURCES) formal/mutants/%.patch \
                                      | formal-tools
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl formal $(@D)/
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < formal/mutants/$*.patch
	cd $(@D) && timeout $(FORMAL_TIMEOUT) sby -f --prefix $(FORMAL_SATURATED_PROOF_$*) formal/$(FORMAL_SATURATED_PROOF_$*).sby \
	    $(FORMAL_SATURATED_TASK_$*) > $(FORMAL_SATURATED_PROOF_$*).log 2>&1 || true
	@work=$(@D)/$(FORMAL_SATURATED_PROOF_$*)_$(FORMAL_SATURATED_TASK_$*); \
	read -r result rest < $$work/status 2>/dev/null || result=MISSING; \
	failed=$$(sed -n 's/.*summary:   failed assertion [a-z_]*\.\([a-z_]*\) .* step \([0-9]*\)$$/\1 (step \2)/p' $$work/logfile.txt | sort -u | tr '\n' ' '); \
	trace=$$(ls $$work/engine_0/trace.vcd 2>/dev/null); \
	echo "formal-saturated-mutants: $* $(FORMAL_SATURATED_TASK_$*) $$result on $$failed$${trace:+trace $$trace}"; \
	[ "$$result" = FAIL ] && [ -n "$$trace" ] || { echo "formal-saturated-mutants: $* is not refuted"; exit 1; }; \
	case " $$failed" in *" $(FORMAL_SATURATED_FAILS_$*) ("*) ;; \
	    *) echo "formal-saturated-mutants: $* fails $$failed, not $(FORMAL_SATURATED_FAILS_$*)"; exit 1 ;; esac; \
	echo "$$result $$failed" > $@

formal-saturated-mutants: $(foreach mutant,$(FORMAL_SATURATED_MUTANTS),$(FORMAL_SATURATED)/mutants/$(mutant)/result)
	@echo "formal-saturated-mutants: PASS, $(words $(FORMAL_SATURATED_MUTANTS)) mutants refuted"
