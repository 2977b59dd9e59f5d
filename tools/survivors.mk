# Equivalence of each copy of make survivors with the design's synthesized netlist, included by the Makefile
# after the survivors' rules, whose copies it takes. Kept out of tools.mk, whose hash decides whether the
# layout stages run again. SURVIVOR_SYNTH names a folder with 1_synth.v and synth_stages of the current RTL.

# Verdicts on the RTL of commit 9edd98e, 3 threads:
#   design          Verdict: EQUIVALENT (exit 0), 33 s
#   idle_sent       Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between the
#                   registers was found, 596 s; 9 points differ (sent)
#   record4_delays  the same, 594 s; suspect u_input.g_record[4].delays_q[0]$_DFFE_PP0P_
#   bank1_clock     Found difference for PO: u_history.g_bank[1].u_bank.u_sram.A_CLK (index 0),
#                   Verdict: NOT-EQUIVALENT (exit 1), 283 s
#   bank1_access    Found difference for PO: u_history.g_bank[1].u_bank.u_sram.A_MEN (index 0),
#                   Verdict: NOT-EQUIVALENT (exit 1), 196 s
# On the RTL of commit 8608466, 3 threads:
#   design          Verdict: EQUIVALENT (exit 0), 23 s
#   run_count_reset Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between the
#                   registers was found, 549 s; 14 points differ, suspect u_weight.run_count[0]$_DFFE_PP0P_
#                   net at its clear
SURVIVOR_EQUIVALENCE_SCRIPT := tools/survivor_equivalence.sh
SURVIVOR_EQUIVALENCE ?= $(CHECKS)/survivor_equivalence
SURVIVOR_SYNTH ?= $(RESULTS)

.PHONY: survivor-equivalence survivor-equivalence-control

# The copy passes only on the verdict EQUIVALENT (exit 0)
$(SURVIVOR_EQUIVALENCE)/%.pass: $(SURVIVORS)/%/copied $(SURVIVOR_SYNTH)/1_synth.v $(SURVIVOR_EQUIVALENCE_SCRIPT)
	@mkdir -p $(@D)
	rm -f $@
	$(SURVIVOR_EQUIVALENCE_SCRIPT) $(SURVIVORS)/$* $(SURVIVOR_SYNTH) $(SURVIVOR_EQUIVALENCE)/$* \
	    > $(SURVIVOR_EQUIVALENCE)/$*.log 2>&1; status=$$?; \
	grep -E '^(Verdict|survivor_equivalence.sh):' $(SURVIVOR_EQUIVALENCE)/$*.log; \
	[ $$status -eq 0 ] || { echo "survivor-equivalence: $* not proved, see $(SURVIVOR_EQUIVALENCE)/$*/mutant_synth.log"; exit 1; }
	touch $@

survivor-equivalence: $(foreach mutant,$(SURVIVOR_MUTANTS),$(SURVIVOR_EQUIVALENCE)/$(mutant).pass)

# The control must end NOT-EQUIVALENT (exit 1)
survivor-equivalence-control: $(SURVIVORS)/$(SURVIVOR_CONTROL)/copied $(SURVIVOR_SYNTH)/1_synth.v $(SURVIVOR_EQUIVALENCE_SCRIPT)
	@mkdir -p $(SURVIVOR_EQUIVALENCE)
	$(SURVIVOR_EQUIVALENCE_SCRIPT) $(SURVIVORS)/$(SURVIVOR_CONTROL) $(SURVIVOR_SYNTH) \
	    $(SURVIVOR_EQUIVALENCE)/$(SURVIVOR_CONTROL) > $(SURVIVOR_EQUIVALENCE)/$(SURVIVOR_CONTROL).log 2>&1; status=$$?; \
	grep -E '^(Verdict|survivor_equivalence.sh):' $(SURVIVOR_EQUIVALENCE)/$(SURVIVOR_CONTROL).log; \
	[ $$status -eq 1 ] || { echo "survivor-equivalence-control: $(SURVIVOR_CONTROL) is not refuted"; exit 1; }
