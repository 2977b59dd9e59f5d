# Strict read and formal proofs of grake4, included by the Makefile

# Strict read
# The same reader and options as strict-read, on rtl/grake4.f with grake4 as the top, so every unit is
# elaborated with NUM_DELAYS = 4. GRAKE4_STRICT_TREE reads another tree that holds rtl/.
GRAKE4_STRICT := build/strict_grake4
GRAKE4_STRICT_TREE ?= .

.PHONY: grake4-strict-read
grake4-strict-read:
	@mkdir -p $(GRAKE4_STRICT)
	@log=$(abspath $(GRAKE4_STRICT))/read.log; \
	(cd $(GRAKE4_STRICT_TREE) && yosys -p "read_liberty -lib $(STRICT_CELLS); read_slang $(STRICT_OPTIONS) --top grake4 -f rtl/grake4.f $(STRICT_MODELS)") \
	    > $$log 2>&1; status=$$?; \
	grep -E -A2 ': (error|warning): ' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^Build succeeded: 0 errors, 0 warnings$$' $$log; then \
	    echo "grake4-strict-read: FAIL with exit status $$status, see $(GRAKE4_STRICT)/read.log"; exit 1; \
	fi; \
	echo "grake4-strict-read: PASS, $$(grep -c -v -E '^\s*(#|//|$$)' $(GRAKE4_STRICT_TREE)/rtl/grake4.f) files read with no error or warning"

# Proofs at NUM_DELAYS = 4
# Every proof of grake whose unit takes NUM_DELAYS runs again on grake's sby file with the wrapper's parameter
# set through read_slang -G. slang ignores a -G that names no parameter of the top, so each run must also find
# a mark of the delay count in its model. That is a port whose width follows it, or for grake_regs the ID
# register's low nibble, the only part of the ID that the model keeps.
GRAKE4_FORMAL := build/formal_grake4
GRAKE4_DELAYS := 4
GRAKE4_PROOFS := update_lane saturated_flag marker_apart
GRAKE4_TASKS_update_lane := prove reach
GRAKE4_TASKS_saturated_flag := prove reach
GRAKE4_TASKS_marker_apart := prove
GRAKE4_MARK_update_lane := wire width $(shell echo $$((72 * $(GRAKE4_DELAYS)))) input [0-9]+ .vec_u$$
GRAKE4_MARK_marker_apart := wire width $(shell echo $$((72 * $(GRAKE4_DELAYS)))) input [0-9]+ .set_w$$
GRAKE4_MARK_saturated_flag := connect .B \{ 4.$(shell printf '%04d' $$(echo 'obase=2; $(GRAKE4_DELAYS) % 16' | bc)) .u_regs.code_mask

# The directed run of the update lane reaches the first operand load in step 283 and its capture in step 287.
GRAKE4_EDITS_update_lane := -e 's/^reach: skip 520$$/reach: skip 270/' -e 's/^reach: depth 600$$/reach: depth 300/'
GRAKE4_EDIT_COUNT_update_lane := 2

# Mutants: the proof, the task that must fail on the named property with a trace from reset, and the tasks
# that must not pass
GRAKE4_MUTANTS := word_phase_held early_capture clear_wins marker_every_symbol
GRAKE4_PROOF_word_phase_held := update_lane
GRAKE4_TASK_word_phase_held := search
GRAKE4_OPEN_word_phase_held := prove
GRAKE4_FAILS_word_phase_held := operand_load_apart
GRAKE4_PROOF_early_capture := update_lane
GRAKE4_TASK_early_capture := search
GRAKE4_OPEN_early_capture := prove
GRAKE4_FAILS_early_capture := capture_enable_two_after_load
GRAKE4_PROOF_clear_wins := saturated_flag
GRAKE4_TASK_clear_wins := prove
GRAKE4_FAILS_clear_wins := set_wins_over_clear
GRAKE4_PROOF_marker_every_symbol := marker_apart
GRAKE4_TASK_marker_every_symbol := search
GRAKE4_FAILS_marker_every_symbol := marker_apart

GRAKE4_FORMAL_SOURCES := $(foreach proof,$(GRAKE4_PROOFS),formal/$(proof).sby formal/$(proof)_proof.sv) \
                         formal/kit_models.sv formal/grake4.mk rtl/files.f $(RTL_SOURCES)

.PHONY: grake4-formal grake4-formal-mutants

# sby files at four delays, from grake's
.PRECIOUS: $(GRAKE4_FORMAL)/sby/%.sby
$(GRAKE4_FORMAL)/sby/%.sby: formal/%.sby formal/grake4.mk
	@mkdir -p $(@D)
	sed -e 's/read_slang /read_slang -G NUM_DELAYS=$(GRAKE4_DELAYS) /' $(GRAKE4_EDITS_$*) $< > $@.part
	[ "$$(grep -c 'read_slang -G NUM_DELAYS=$(GRAKE4_DELAYS) ' $@.part)" = "$$(grep -c 'read_slang ' $<)" ]
	[ "$$(diff $< $@.part | grep -c '^>')" = "$$(( $$(grep -c 'read_slang ' $<) + $(or $(GRAKE4_EDIT_COUNT_$*),0) ))" ]
	mv $@.part $@

# Arguments: tree, proof and tasks. sby runs the tasks one after the other from the tree, and the work
# folders and the log go beside the tree's rtl/. A task whose model lacks the mark of the delay count gets
# the status NOT_FOUR.
define grake4_run
	cd $(1) && timeout $(FORMAL_TIMEOUT) sby -j 1 -f --prefix $(2) $(abspath $(GRAKE4_FORMAL))/sby/$(2).sby $(3) \
	    > $(2).log 2>&1 || true
	@for task in $(3); do \
	    grep -q -E '$(GRAKE4_MARK_$(2))' $(1)/$(2)_$$task/model/design.il 2>/dev/null || echo NOT_FOUR > $(1)/$(2)_$$task/status; \
	done
endef

$(GRAKE4_FORMAL)/proofs/%/result: $(GRAKE4_FORMAL)/sby/%.sby $(GRAKE4_FORMAL_SOURCES) | formal-tools
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl formal $(@D)/
	$(call grake4_run,$(@D),$*,$(GRAKE4_TASKS_$*))
	@for task in $(GRAKE4_TASKS_$*); do \
	    read -r result rest < $(@D)/$*_$$task/status 2>/dev/null || result=MISSING; \
	    time=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(@D)/$*_$$task/logfile.txt 2>/dev/null); \
	    echo "grake4-formal: $* $$task $$result$${time:+ in $$time s}"; \
	    [ "$$result" = PASS ] || { echo "grake4-formal: FAIL, see $(@D)/$*.log"; exit 1; }; \
	done
	@touch $@

grake4-formal: $(foreach proof,$(GRAKE4_PROOFS),$(GRAKE4_FORMAL)/proofs/$(proof)/result)
	@echo "grake4-formal: PASS, $(words $(GRAKE4_PROOFS)) proofs at NUM_DELAYS = $(GRAKE4_DELAYS)"

# Each mutant is a copy of rtl/ and formal/ with its patch from formal/mutants
$(GRAKE4_FORMAL)/mutants/%/result: $(GRAKE4_FORMAL_SOURCES) formal/mutants/%.patch \
                                   $(foreach proof,$(GRAKE4_PROOFS),$(GRAKE4_FORMAL)/sby/$(proof).sby) | formal-tools
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl formal $(@D)/
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < formal/mutants/$*.patch
	$(call grake4_run,$(@D),$(GRAKE4_PROOF_$*),$(GRAKE4_OPEN_$*) $(GRAKE4_TASK_$*))
	@for task in $(GRAKE4_OPEN_$*); do \
	    read -r result rest < $(@D)/$(GRAKE4_PROOF_$*)_$$task/status 2>/dev/null || result=MISSING; \
	    echo "grake4-formal-mutants: $* $$task $$result"; \
	    [ "$$result" = FAIL ] || [ "$$result" = UNKNOWN ] || { echo "grake4-formal-mutants: $* passes $$task"; exit 1; }; \
	done
	@work=$(@D)/$(GRAKE4_PROOF_$*)_$(GRAKE4_TASK_$*); \
	read -r result rest < $$work/status 2>/dev/null || result=MISSING; \
	failed=$$(sed -n 's/.*summary:   failed assertion [a-z_0-9]*\.\([a-z_]*\) .* step \([0-9]*\)$$/\1 (step \2)/p' $$work/logfile.txt | sort -u | tr '\n' ' '); \
	trace=$$(ls $$work/engine_0/trace.vcd 2>/dev/null); \
	echo "grake4-formal-mutants: $* $(GRAKE4_TASK_$*) $$result on $$failed$${trace:+trace $$trace}"; \
	[ "$$result" = FAIL ] && [ -n "$$trace" ] || { echo "grake4-formal-mutants: $* is not refuted"; exit 1; }; \
	case " $$failed" in *" $(GRAKE4_FAILS_$*) ("*) ;; \
	    *) echo "grake4-formal-mutants: $* fails $$failed, not $(GRAKE4_FAILS_$*)"; exit 1 ;; esac; \
	echo "$$result $$failed" > $@

grake4-formal-mutants: $(foreach mutant,$(GRAKE4_MUTANTS),$(GRAKE4_FORMAL)/mutants/$(mutant)/result)
	@echo "grake4-formal-mutants: PASS, $(words $(GRAKE4_MUTANTS)) mutants refuted at NUM_DELAYS = $(GRAKE4_DELAYS)"

# Survivor miters at NUM_DELAYS = 4
# grake's four survivors and their controls, each miter on the unit's copy at four delays. The units, tasks,
# patches and properties are those of survivors.mk.
GRAKE4_SURVIVORS := idle_sent record4_delays bank1_clock run_count_reset
GRAKE4_SURVIVOR_CONTROLS := row_overrun_lost record4_codes bank1_access run_from_wait
GRAKE4_MARK_survivor_idle_sent := wire width $(shell echo $$((72 * $(GRAKE4_DELAYS)))) input [0-9]+ .set_w$$
GRAKE4_MARK_survivor_record4_delays := wire width $(GRAKE4_DELAYS) .design_delays$$
GRAKE4_MARK_survivor_bank1_clock := wire width $(shell echo $$((2 + 64 * $(GRAKE4_DELAYS)))) .design_outputs$$|wire width $(shell echo $$((72 * $(GRAKE4_DELAYS)))) input [0-9]+ .set_w$$
GRAKE4_MARK_survivor_run_count_reset := wire width $(shell echo $$((72 * $(GRAKE4_DELAYS)))) input [0-9]+ .h_snap$$

.PHONY: grake4-survivor-proofs grake4-survivor-proof-controls

# Arguments: miter, patch, unit and tasks. The tree holds rtl/, formal/ and mutant/ as in survivors.mk.
define grake4_survivor_miter
	rm -rf $(@D)
	mkdir -p $(@D)/copy $(@D)/mutant
	cp -R rtl formal $(@D)/
	cp -R rtl $(@D)/copy/
	patch -d $(@D)/copy -p1 -F0 -s --no-backup-if-mismatch < $(2)
	sed 's/^module $(3) /module $(3)_mutant /' $(@D)/copy/rtl/$(3).sv > $(@D)/mutant/$(3)_mutant.sv
	grep -q '^module $(3)_mutant ' $(@D)/mutant/$(3)_mutant.sv
	$(call grake4_run,$(@D),survivor_$(1),$(4))
endef

$(GRAKE4_FORMAL)/survivors/%/result: tests/survivors/%.patch $(SURVIVOR_PROOF_SOURCES) formal/grake4.mk \
                                     $(GRAKE4_FORMAL)/sby/survivor_%.sby | formal-tools
	$(call grake4_survivor_miter,$*,tests/survivors/$*.patch,$(SURVIVOR_UNIT_$*),$(SURVIVOR_TASKS_$*))
	@for task in $(SURVIVOR_TASKS_$*); do \
	    read -r result rest < $(@D)/survivor_$*_$$task/status 2>/dev/null || result=MISSING; \
	    time=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(@D)/survivor_$*_$$task/logfile.txt 2>/dev/null); \
	    echo "grake4-survivor-proofs: $* $$task $$result$${time:+ in $$time s}"; \
	    [ "$$result" = PASS ] || { echo "grake4-survivor-proofs: FAIL, see $(@D)/survivor_$*.log"; exit 1; }; \
	done
	@touch $@

grake4-survivor-proofs: $(foreach mutant,$(GRAKE4_SURVIVORS),$(GRAKE4_FORMAL)/survivors/$(mutant)/result)
	@echo "grake4-survivor-proofs: PASS, $(words $(GRAKE4_SURVIVORS)) miters proved at NUM_DELAYS = $(GRAKE4_DELAYS)"

# A control passes when the miter's proof fails on its property with a trace. Argument: control.
define grake4_control_rule
$(GRAKE4_FORMAL)/survivors/controls/$(1)/result: $(SURVIVOR_PROOF_SOURCES) formal/grake4.mk $(SURVIVOR_PATCH_$(1)) \
                                                 $(GRAKE4_FORMAL)/sby/survivor_$(SURVIVOR_MITER_$(1)).sby | formal-tools
	$$(call grake4_survivor_miter,$(SURVIVOR_MITER_$(1)),$(SURVIVOR_PATCH_$(1)),$(SURVIVOR_UNIT_$(SURVIVOR_MITER_$(1))),prove)
	@work=$$(@D)/survivor_$(SURVIVOR_MITER_$(1))_prove; \
	read -r result rest < $$$$work/status 2>/dev/null || result=MISSING; \
	failed=$$$$(sed -n 's/.*summary:   failed assertion \(.*\) at .* step \([0-9]*\)$$$$/\1 (step \2)/p' $$$$work/logfile.txt | tr '\n' ' '); \
	trace=$$$$(ls $$$$work/engine_0/trace.vcd 2>/dev/null); \
	echo "grake4-survivor-proof-controls: $(1) against $(SURVIVOR_MITER_$(1)) $$$$result on $$$$failed$$$${trace:+trace $$$$trace}"; \
	[ "$$$$result" = FAIL ] && [ -n "$$$$trace" ] || { echo "grake4-survivor-proof-controls: $(1) is not refuted"; exit 1; }; \
	case "$$$$failed" in *"$(SURVIVOR_FAILS_$(1)) ("*) ;; *) echo "grake4-survivor-proof-controls: $(1) fails $$$$failed"; exit 1 ;; esac; \
	echo "$$$$result $$$$failed" > $$@
endef

$(foreach control,$(GRAKE4_SURVIVOR_CONTROLS),$(eval $(call grake4_control_rule,$(control))))

grake4-survivor-proof-controls: $(foreach control,$(GRAKE4_SURVIVOR_CONTROLS),$(GRAKE4_FORMAL)/survivors/controls/$(control)/result)
	@echo "grake4-survivor-proof-controls: PASS, $(words $(GRAKE4_SURVIVOR_CONTROLS)) controls refuted at NUM_DELAYS = $(GRAKE4_DELAYS)"
