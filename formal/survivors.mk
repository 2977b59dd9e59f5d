# Sequential proofs of the bench's surviving mutants, included by the Makefile
# Each miter holds a unit of rtl/ against the same unit of the mutant's copy, renamed with _mutant, with the
# inputs shared, from reset. FORMAL_TIMEOUT and formal-tools come from the update lane proof.

SURVIVOR_PROOFS ?= build/formal/survivors
SURVIVOR_PROOF_MUTANTS := idle_sent record4_delays bank1_clock run_count_reset
SURVIVOR_UNIT_idle_sent := grake_combiner
SURVIVOR_UNIT_record4_delays := grake_input
SURVIVOR_UNIT_bank1_clock := grake_history
SURVIVOR_UNIT_run_count_reset := grake_weight
SURVIVOR_TASKS_idle_sent := prove
SURVIVOR_TASKS_record4_delays := prove
SURVIVOR_TASKS_bank1_clock := spacing prove
SURVIVOR_TASKS_run_count_reset := prove
SURVIVOR_PROOF_SOURCES := formal/kit_models.sv formal/kit_history_models.sv \
                          $(foreach mutant,$(SURVIVOR_PROOF_MUTANTS),formal/survivor_$(mutant).sby formal/survivor_$(mutant).sv) \
                          rtl/files.f $(RTL_SOURCES)

# Controls: a mutant that changes the unit's outputs, the miter that it must fail and the property
SURVIVOR_PROOF_CONTROLS := row_overrun_lost record4_codes bank1_access run_from_wait
SURVIVOR_MITER_row_overrun_lost := idle_sent
SURVIVOR_PATCH_row_overrun_lost := formal/mutants/row_overrun_lost.patch
SURVIVOR_FAILS_row_overrun_lost := outputs_equal
SURVIVOR_MITER_record4_codes := record4_delays
SURVIVOR_PATCH_record4_codes := formal/mutants/record4_codes.patch
SURVIVOR_FAILS_record4_codes := outputs_equal
SURVIVOR_MITER_bank1_access := bank1_clock
SURVIVOR_PATCH_bank1_access := tests/survivors/bank1_access.patch
SURVIVOR_FAILS_bank1_access := same_access
SURVIVOR_MITER_run_from_wait := run_count_reset
SURVIVOR_PATCH_run_from_wait := formal/mutants/run_from_wait.patch
SURVIVOR_FAILS_run_from_wait := outputs_equal

.PHONY: survivor-proofs survivor-proof-controls

# Arguments: miter, patch, unit and tasks. The tree holds rtl/, formal/ and mutant/, and sby runs from it.
define survivor_miter
	rm -rf $(@D)
	mkdir -p $(@D)/copy $(@D)/mutant
	cp -R rtl formal $(@D)/
	cp -R rtl $(@D)/copy/
	patch -d $(@D)/copy -p1 -F0 -s --no-backup-if-mismatch < $(2)
	sed 's/^module $(3) /module $(3)_mutant /' $(@D)/copy/rtl/$(3).sv > $(@D)/mutant/$(3)_mutant.sv
	grep -q '^module $(3)_mutant ' $(@D)/mutant/$(3)_mutant.sv
	cd $(@D) && timeout $(FORMAL_TIMEOUT) sby -f --prefix survivor formal/survivor_$(1).sby $(4) > survivor.log 2>&1 || true
endef

$(SURVIVOR_PROOFS)/%/result: tests/survivors/%.patch $(SURVIVOR_PROOF_SOURCES) | formal-tools
	$(call survivor_miter,$*,tests/survivors/$*.patch,$(SURVIVOR_UNIT_$*),$(SURVIVOR_TASKS_$*))
	@for task in $(SURVIVOR_TASKS_$*); do \
	    read -r result rest < $(@D)/survivor_$$task/status 2>/dev/null || result=MISSING; \
	    echo "survivor-proofs: $* $$task $$result"; \
	    [ "$$result" = PASS ] || { echo "survivor-proofs: FAIL, see $(@D)/survivor.log"; exit 1; }; \
	done
	@touch $@

survivor-proofs: $(foreach mutant,$(SURVIVOR_PROOF_MUTANTS),$(SURVIVOR_PROOFS)/$(mutant)/result)
	@echo "survivor-proofs: PASS, $(words $(SURVIVOR_PROOF_MUTANTS)) miters proved"

# A control passes when the miter's proof fails on its property with a trace
$(SURVIVOR_PROOFS)/controls/%/result: $(SURVIVOR_PROOF_SOURCES) \
                                      $(foreach control,$(SURVIVOR_PROOF_CONTROLS),$(SURVIVOR_PATCH_$(control))) | formal-tools
	$(call survivor_miter,$(SURVIVOR_MITER_$*),$(SURVIVOR_PATCH_$*),$(SURVIVOR_UNIT_$(SURVIVOR_MITER_$*)),prove)
	@read -r result rest < $(@D)/survivor_prove/status 2>/dev/null || result=MISSING; \
	failed=$$(sed -n 's/.*summary:   failed assertion \(.*\) at .* step \([0-9]*\)$$/\1 (step \2)/p' $(@D)/survivor_prove/logfile.txt | tr '\n' ' '); \
	trace=$$(ls $(@D)/survivor_prove/engine_0/trace.vcd 2>/dev/null); \
	echo "survivor-proof-controls: $* against $(SURVIVOR_MITER_$*) $$result on $$failed$${trace:+trace $$trace}"; \
	[ "$$result" = FAIL ] && [ -n "$$trace" ] || { echo "survivor-proof-controls: $* is not refuted"; exit 1; }; \
	case "$$failed" in *"$(SURVIVOR_FAILS_$*) ("*) ;; *) echo "survivor-proof-controls: $* fails $$failed"; exit 1 ;; esac; \
	echo "$$result $$failed" > $@

survivor-proof-controls: $(foreach control,$(SURVIVOR_PROOF_CONTROLS),$(SURVIVOR_PROOFS)/controls/$(control)/result)
	@echo "survivor-proof-controls: PASS, $(words $(SURVIVOR_PROOF_CONTROLS)) controls refuted"
