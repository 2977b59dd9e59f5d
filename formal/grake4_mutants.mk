# Miters of grake4's own survivors, included by the Makefile
# Each miter holds a unit of rtl/ against the same unit of the mutant's copy, renamed with _mutant, at
# NUM_DELAYS = 4, which the wrappers take as their default. FORMAL_TIMEOUT and formal-tools come from the
# update lane proof. The rules follow survivors.mk, and the work goes to build/formal_grake4_mutants.

GRAKE4_MUTANT_WORK := build/formal_grake4_mutants

# Survivors: the unit that the patch changes and the tasks that must pass. A reader task proves that the
# unit's neighbour ignores the one output that the mutant may change, and an engine task that the RLS engine
# keeps the protocol that a miter assumes of its inputs.
GRAKE4_MUTANT_SURVIVORS := h_high_clamp ack_sync_reset record21_reset set_lost_reset windup2_inverted \
                           lane_enable_pending
GRAKE4_MUTANT_UNIT_h_high_clamp := grake_estimator
GRAKE4_MUTANT_UNIT_ack_sync_reset := grake_cfg_port
GRAKE4_MUTANT_UNIT_record21_reset := grake_input
GRAKE4_MUTANT_UNIT_set_lost_reset := grake_weight
GRAKE4_MUTANT_UNIT_windup2_inverted := grake_rls
GRAKE4_MUTANT_UNIT_lane_enable_pending := grake_weight
GRAKE4_MUTANT_TASKS_h_high_clamp := prove
GRAKE4_MUTANT_TASKS_ack_sync_reset := prove
GRAKE4_MUTANT_TASKS_record21_reset := prove reader
GRAKE4_MUTANT_TASKS_set_lost_reset := prove reader
GRAKE4_MUTANT_TASKS_windup2_inverted := sequencer control products sums differences words
GRAKE4_MUTANT_TASKS_lane_enable_pending := control operands products sums engine

GRAKE4_MUTANT_SOURCES := formal/kit_models.sv formal/update_lane_proof.sv formal/grake4_mutants.mk rtl/files.f \
                         $(RTL_SOURCES) \
                         $(foreach mutant,$(GRAKE4_MUTANT_SURVIVORS), \
                             formal/grake4_survivor_$(mutant).sby formal/grake4_survivor_$(mutant).sv)

# Controls: the miter, the patch's place (the mutant's copy, or the tree, for a reader's rtl/ or a miter's
# own file), the bounded task that must fail and its property
GRAKE4_MUTANT_CONTROLS := h_clamp_65279 ack_sync_reset_low record21_claim_mask record_row_by_mask \
                          set_lost_every_set set_report_empty windup3_inverted lane_start_kept lane_quiet_seven
GRAKE4_CONTROL_MITER_h_clamp_65279 := h_high_clamp
GRAKE4_CONTROL_PLACE_h_clamp_65279 := copy
GRAKE4_CONTROL_TASK_h_clamp_65279 := search
GRAKE4_CONTROL_FAILS_h_clamp_65279 := outputs_equal
GRAKE4_CONTROL_MITER_ack_sync_reset_low := ack_sync_reset
GRAKE4_CONTROL_PLACE_ack_sync_reset_low := copy
GRAKE4_CONTROL_TASK_ack_sync_reset_low := search
GRAKE4_CONTROL_FAILS_ack_sync_reset_low := outputs_equal
GRAKE4_CONTROL_MITER_record21_claim_mask := record21_reset
GRAKE4_CONTROL_PLACE_record21_claim_mask := copy
GRAKE4_CONTROL_TASK_record21_claim_mask := search
GRAKE4_CONTROL_FAILS_record21_claim_mask := delays_equal
GRAKE4_CONTROL_MITER_record_row_by_mask := record21_reset
GRAKE4_CONTROL_PLACE_record_row_by_mask := tree
GRAKE4_CONTROL_TASK_record_row_by_mask := reader_search
GRAKE4_CONTROL_FAILS_record_row_by_mask := outputs_equal
GRAKE4_CONTROL_MITER_set_lost_every_set := set_lost_reset
GRAKE4_CONTROL_PLACE_set_lost_every_set := copy
GRAKE4_CONTROL_TASK_set_lost_every_set := search
GRAKE4_CONTROL_FAILS_set_lost_every_set := lost_equal
GRAKE4_CONTROL_MITER_set_report_empty := set_lost_reset
GRAKE4_CONTROL_PLACE_set_report_empty := tree
GRAKE4_CONTROL_TASK_set_report_empty := reader_search
GRAKE4_CONTROL_FAILS_set_report_empty := outputs_equal
GRAKE4_CONTROL_MITER_windup3_inverted := windup2_inverted
GRAKE4_CONTROL_PLACE_windup3_inverted := copy
GRAKE4_CONTROL_TASK_windup3_inverted := search
GRAKE4_CONTROL_FAILS_windup3_inverted := outputs_equal
GRAKE4_CONTROL_MITER_lane_start_kept := lane_enable_pending
GRAKE4_CONTROL_PLACE_lane_start_kept := copy
GRAKE4_CONTROL_TASK_lane_start_kept := search
GRAKE4_CONTROL_FAILS_lane_start_kept := outputs_equal
GRAKE4_CONTROL_MITER_lane_quiet_seven := lane_enable_pending
GRAKE4_CONTROL_PLACE_lane_quiet_seven := tree
GRAKE4_CONTROL_TASK_lane_quiet_seven := search
GRAKE4_CONTROL_FAILS_lane_quiet_seven := outputs_equal

.PHONY: grake4-mutant-proofs grake4-mutant-proof-controls

# Arguments: patch and unit. The tree holds rtl/, formal/ and mutant/.
define grake4_mutant_tree
	rm -rf $(@D)
	mkdir -p $(@D)/copy $(@D)/mutant
	cp -R rtl formal $(@D)/
	cp -R rtl $(@D)/copy/
	patch -d $(@D)/copy -p1 -F0 -s --no-backup-if-mismatch < $(1)
	sed 's/^module $(2) /module $(2)_mutant /' $(@D)/copy/rtl/$(2).sv > $(@D)/mutant/$(2)_mutant.sv
	grep -q '^module $(2)_mutant ' $(@D)/mutant/$(2)_mutant.sv
endef

# Arguments: miter, tasks and log. sby runs the tasks one after the other from the tree.
define grake4_mutant_run
	cd $(@D) && timeout $(FORMAL_TIMEOUT) sby -j 1 -f --prefix $(1) formal/grake4_survivor_$(1).sby $(2) \
	    > $(3) 2>&1 || true
endef

$(GRAKE4_MUTANT_WORK)/%/result: tests/grake4/mutants/%.patch $(GRAKE4_MUTANT_SOURCES) | formal-tools
	$(call grake4_mutant_tree,tests/grake4/mutants/$*.patch,$(GRAKE4_MUTANT_UNIT_$*))
	$(call grake4_mutant_run,$*,$(GRAKE4_MUTANT_TASKS_$*),$*.log)
	@for task in $(GRAKE4_MUTANT_TASKS_$*); do \
	    read -r result rest < $(@D)/$*_$$task/status 2>/dev/null || result=MISSING; \
	    time=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(@D)/$*_$$task/logfile.txt 2>/dev/null); \
	    echo "grake4-mutant-proofs: $* $$task $$result$${time:+ in $$time s}"; \
	    [ "$$result" = PASS ] || { echo "grake4-mutant-proofs: FAIL, see $(@D)/$*.log"; exit 1; }; \
	done
	@touch $@

grake4-mutant-proofs: $(foreach mutant,$(GRAKE4_MUTANT_SURVIVORS),$(GRAKE4_MUTANT_WORK)/$(mutant)/result)
	@echo "grake4-mutant-proofs: PASS, $(words $(GRAKE4_MUTANT_SURVIVORS)) miters proved at NUM_DELAYS = 4"

# A control passes when its bounded task fails on the named property with a trace from reset. A control of
# a reader patches the tree's rtl/, which the reader reads, and one of a miter's assumption patches its file
# in the tree's formal/. The mutant's copy is then the survivor's.
define grake4_mutant_control_rule
$(GRAKE4_MUTANT_WORK)/controls/$(1)/result: formal/mutants/$(1).patch \
        tests/grake4/mutants/$(GRAKE4_CONTROL_MITER_$(1)).patch $(GRAKE4_MUTANT_SOURCES) | formal-tools
	$$(call grake4_mutant_tree,$(if $(filter tree,$(GRAKE4_CONTROL_PLACE_$(1))),tests/grake4/mutants/$(GRAKE4_CONTROL_MITER_$(1)).patch,formal/mutants/$(1).patch),$(GRAKE4_MUTANT_UNIT_$(GRAKE4_CONTROL_MITER_$(1))))
	$(if $(filter tree,$(GRAKE4_CONTROL_PLACE_$(1))),patch -d $$(@D) -p1 -F0 -s --no-backup-if-mismatch < formal/mutants/$(1).patch)
	$$(call grake4_mutant_run,$(GRAKE4_CONTROL_MITER_$(1)),$(GRAKE4_CONTROL_TASK_$(1)),control.log)
	@work=$$(@D)/$(GRAKE4_CONTROL_MITER_$(1))_$(GRAKE4_CONTROL_TASK_$(1)); \
	read -r result rest < $$$$work/status 2>/dev/null || result=MISSING; \
	failed=$$$$(sed -n 's/.*summary:   failed assertion [a-z_0-9]*\.\([a-z_]*\) .* step \([0-9]*\)$$$$/\1 (step \2)/p' $$$$work/logfile.txt | sort -u | tr '\n' ' '); \
	time=$$$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$$$/\1/p' $$$$work/logfile.txt 2>/dev/null); \
	trace=$$$$(ls $$$$work/engine_0/trace.vcd 2>/dev/null); \
	echo "grake4-mutant-proof-controls: $(1) against $(GRAKE4_CONTROL_MITER_$(1)) $(GRAKE4_CONTROL_TASK_$(1)) $$$$result on $$$$failed$$$${time:+in $$$$time s }$$$${trace:+trace $$$$trace}"; \
	[ "$$$$result" = FAIL ] && [ -n "$$$$trace" ] || { echo "grake4-mutant-proof-controls: $(1) is not refuted"; exit 1; }; \
	case " $$$$failed" in *" $(GRAKE4_CONTROL_FAILS_$(1)) ("*) ;; \
	    *) echo "grake4-mutant-proof-controls: $(1) fails $$$$failed, not $(GRAKE4_CONTROL_FAILS_$(1))"; exit 1 ;; esac; \
	echo "$$$$result $$$$failed" > $$@
endef

$(foreach control,$(GRAKE4_MUTANT_CONTROLS),$(eval $(call grake4_mutant_control_rule,$(control))))

grake4-mutant-proof-controls: $(foreach control,$(GRAKE4_MUTANT_CONTROLS),$(GRAKE4_MUTANT_WORK)/controls/$(control)/result)
	@echo "grake4-mutant-proof-controls: PASS, $(words $(GRAKE4_MUTANT_CONTROLS)) controls refuted at NUM_DELAYS = 4"
