# Mutants of STATUS.SATURATED (bit 3), each built into its own copy of rtl/ from a patch in
# tests/saturated_mutants, included by the Makefile. make -j2 saturated-mutants runs the bench runs of
# design.json on the design's copy and on each mutant's. It passes only when the design passes every run
# and every mutant of SATURATED_MUTANTS fails at least one.
#
# SATURATED_UNSEEN lists the mutants that no run can tell from the design, because no register access can
# be placed from the ports in the cycle of a saturated symbol (tests/README.rst, "Mutants of
# STATUS.SATURATED"). They run as well and must pass every run. SATURATED_CONTROL, empty by default, takes
# comment_only, a patch that changes a comment alone, to show that a mutant the bench can't catch fails
# the target.

SATURATED_MUTANTS_DIR := build/checks/saturated_mutants
SATURATED_MUTANTS ?= set_lost set_i_only set_q_only set_on_marker set_every_symbol set_at_limit \
                     set_above_only clear_lost clear_any_write clear_bit0 not_sticky
SATURATED_UNSEEN ?= clear_wins
SATURATED_CONTROL ?=
SATURATED_RUN_SECONDS ?= 300

# The runs of design.json as TEST or TEST+THEN, where THEN may be a list, those with follow-on cases first,
# since they hold the directed cases of the bit and catch most mutants at once
SATURATED_ALL_RUNS := $(shell sed -n 's/^ *"+test=\([a-z0-9_]*\)\( +then=\([a-z0-9_,]*\)\)\{0,1\}",\{0,1\}$$/\1+\3/p' design.json \
                              | sed 's/+$$//')
SATURATED_RUNS := $(strip $(foreach run,$(SATURATED_ALL_RUNS),$(if $(findstring +,$(run)),$(run))) \
                  $(foreach run,$(SATURATED_ALL_RUNS),$(if $(findstring +,$(run)),,$(run))))
SATURATED_COPIES := design $(SATURATED_MUTANTS) $(SATURATED_UNSEEN) $(SATURATED_CONTROL)
SATURATED_CASES := $(wildcard tests/cases/*/program.hex tests/cases/*/expect.hex)

.PHONY: saturated-mutants

$(SATURATED_MUTANTS_DIR)/design/copied: rtl/files.f $(RTL_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl $(@D)/rtl
	touch $@

# A patch that does not apply without fuzz stops the target
$(SATURATED_MUTANTS_DIR)/%/copied: rtl/files.f $(RTL_SOURCES) tests/saturated_mutants/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl $(@D)/rtl
	patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < tests/saturated_mutants/$*.patch
	touch $@

$(SATURATED_MUTANTS_DIR)/%/result: $(SATURATED_MUTANTS_DIR)/%/copied tb/grake_tb.sv design.json $(SATURATED_CASES) \
                                   tests/saturated_mutants/run_copy.sh tools/sim.mk
	SIM="$(call sim_run,grake_tb)" SOURCES="$(addprefix $(@D)/,$(RTL_SOURCES)) $(CHECK_MODELS)" \
	    RUN_SECONDS=$(SATURATED_RUN_SECONDS) tests/saturated_mutants/run_copy.sh $(@D) "$(SATURATED_RUNS)"

saturated-mutants: $(foreach copy,$(SATURATED_COPIES),$(SATURATED_MUTANTS_DIR)/$(copy)/result)
	@status=0; \
	test -n "$(SATURATED_RUNS)" || { echo "saturated-mutants: no bench runs in design.json"; status=1; }; \
	design=$$(cat $(SATURATED_MUTANTS_DIR)/design/result); \
	echo "saturated-mutants: design: $$design"; \
	case $$design in pass*) ;; *) echo "saturated-mutants: the design does not pass every run"; status=1;; esac; \
	for mutant in $(SATURATED_MUTANTS) $(SATURATED_CONTROL); do \
	    result=$$(cat $(SATURATED_MUTANTS_DIR)/$$mutant/result); \
	    echo "saturated-mutants: $$mutant: $$result"; \
	    case $$result in fail*) ;; *) echo "saturated-mutants: $$mutant is not caught by the bench"; status=1;; esac; \
	done; \
	for mutant in $(SATURATED_UNSEEN); do \
	    result=$$(cat $(SATURATED_MUTANTS_DIR)/$$mutant/result); \
	    echo "saturated-mutants: $$mutant (unseen from the ports): $$result"; \
	    case $$result in pass*) ;; *) echo "saturated-mutants: $$mutant is listed as unseen but fails a run, so list it in SATURATED_MUTANTS"; status=1;; esac; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "saturated-mutants: PASS, $(words $(SATURATED_MUTANTS)) mutants caught, $(words $(SATURATED_UNSEEN)) unseen, $(words $(SATURATED_RUNS)) runs"; \
	else \
	    echo "saturated-mutants: FAIL"; exit 1; \
	fi
