# Window record runs too long for the sign-off bench, included by the Makefile

# Window count 65,536 windows on
# Each level has its own folder, in which the bench finds its cases where it looks for them in the tree.
WRAP := build/count_wrap
WRAP_JOBS ?= 2
WRAP_CASES := wrap_row wrap_pieces
WRAP_LEVELS := grake grake4
WRAP_RESULTS := $(foreach level,$(WRAP_LEVELS),$(foreach case,$(WRAP_CASES),$(WRAP)/$(level)/$(case).pass))

wrap_delays_grake := 6
wrap_delays_grake4 := 4
wrap_cases_grake := tests/cases
wrap_cases_grake4 := tests/grake4/cases
wrap_files_grake := rtl/files.f
wrap_files_grake4 := rtl/grake4.f
wrap_defines_grake4 := +define+GRAKE4

.PHONY: count-wrap count-wrap-mutant

define wrap_level
$(WRAP)/$(1)/obj/grake_tb: $(wrap_files_$(1)) $(RTL_SOURCES) rtl/grake4.sv tb/grake_tb.sv
	@mkdir -p $(WRAP)/$(1)
	verilator --binary --timing -Wno-fatal -j $(WRAP_JOBS) +define+FUNCTIONAL $(wrap_defines_$(1)) \
	    --top-module grake_tb -Mdir $(WRAP)/$(1)/obj -o grake_tb -f $(wrap_files_$(1)) $(KIT_MODELS) \
	    tb/grake_tb.sv > $(WRAP)/$(1)/build.log 2>&1 || { tail -20 $(WRAP)/$(1)/build.log; exit 1; }

$(WRAP)/$(1)/$(wrap_cases_$(1))/%/program.hex: model/gen_wrap.py model/gen_cases.py model/grake_model.py
	rm -rf $$(@D)
	python3 model/gen_wrap.py --delays $(wrap_delays_$(1)) --out $(WRAP)/$(1)/$(wrap_cases_$(1)) $$*

$(WRAP)/$(1)/%.pass: $(WRAP)/$(1)/obj/grake_tb $(WRAP)/$(1)/$(wrap_cases_$(1))/%/program.hex
	@rm -f $$@
	@cd $(WRAP)/$(1) && obj/grake_tb +test=$$* > $$*.log 2>&1; status=$$$$?; \
	    grep -E '^(grake_tb:|BENCH)' $$*.log | sed 's/^/$(1): /'; \
	    if [ $$$$status -ne 0 ] || grep -q 'BENCH FAIL' $$*.log || ! grep -q '^BENCH PASS' $$*.log; then \
	        tail -3 $$*.log; echo "count-wrap: $(1) $$* failed with exit status $$$$status, see $(WRAP)/$(1)/$$*.log"; \
	        exit 1; \
	    fi
	@touch $$@
endef

$(foreach level,$(WRAP_LEVELS),$(eval $(call wrap_level,$(level))))

# The generated cases are kept for a rerun, which would otherwise write them again
.SECONDARY: $(foreach level,$(WRAP_LEVELS),$(foreach case,$(WRAP_CASES),$(WRAP)/$(level)/$(wrap_cases_$(level))/$(case)/program.hex))

# Every run is tried, and the target fails if any of them did not pass.
count-wrap:
	@status=0; $(MAKE) -k --no-print-directory $(WRAP_RESULTS) || status=1; \
	for result in $(WRAP_RESULTS); do \
	    if [ ! -f $$result ]; then echo "count-wrap: no pass for $$result"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "count-wrap: PASS, $(words $(WRAP_RESULTS)) runs"; \
	else echo "count-wrap: FAIL"; exit 1; fi

# Window count with bit 12 held at 0
# A copy of rtl/ with the patch, built at four delays in a folder of its own with its own case. The target
# passes only when the run stops on the WINDOW_COUNT read (register 20).
WRAP_MUTANT := $(WRAP)/window_count_bit12
WRAP_MUTANT_PATCH := tests/record/window_count_bit12.patch
WRAP_MUTANT_CASE ?= wrap_pieces

$(WRAP_MUTANT)/rtl/copied: rtl/grake4.f $(RTL_SOURCES) rtl/grake4.sv $(WRAP_MUTANT_PATCH)
	rm -rf $(@D)
	mkdir -p $(WRAP_MUTANT)
	cp -R rtl $(@D)
	patch -d $(WRAP_MUTANT) -p1 -F0 -s --no-backup-if-mismatch < $(WRAP_MUTANT_PATCH)
	touch $@

$(WRAP_MUTANT)/obj/grake_tb: $(WRAP_MUTANT)/rtl/copied tb/grake_tb.sv
	cd $(WRAP_MUTANT) && verilator --binary --timing -Wno-fatal -j $(WRAP_JOBS) +define+FUNCTIONAL \
	    $(wrap_defines_grake4) --top-module grake_tb -Mdir obj -o grake_tb -f rtl/grake4.f $(KIT_MODELS) \
	    $(CURDIR)/tb/grake_tb.sv > build.log 2>&1 || { tail -20 build.log; exit 1; }

$(WRAP_MUTANT)/$(wrap_cases_grake4)/%/program.hex: model/gen_wrap.py model/gen_cases.py model/grake_model.py
	rm -rf $(@D)
	python3 model/gen_wrap.py --delays $(wrap_delays_grake4) --out $(WRAP_MUTANT)/$(wrap_cases_grake4) $*

$(WRAP_MUTANT)/%.caught: $(WRAP_MUTANT)/obj/grake_tb $(WRAP_MUTANT)/$(wrap_cases_grake4)/%/program.hex
	@rm -f $@
	@cd $(WRAP_MUTANT) && obj/grake_tb +test=$* > $*.log 2>&1; status=$$?; \
	    grep -E '^(grake_tb:|BENCH)' $*.log | sed 's/^/window_count_bit12: /'; \
	    if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL register 20 read' $*.log; then \
	        tail -3 $*.log; echo "count-wrap-mutant: $* did not stop on the WINDOW_COUNT read (exit status $$status)"; \
	        exit 1; \
	    fi
	@touch $@

.SECONDARY: $(foreach case,$(WRAP_CASES),$(WRAP_MUTANT)/$(wrap_cases_grake4)/$(case)/program.hex)

count-wrap-mutant: $(WRAP_MUTANT)/$(WRAP_MUTANT_CASE).caught
	@echo "count-wrap-mutant: PASS, window_count_bit12 fails $(WRAP_MUTANT_CASE) at grake4"
