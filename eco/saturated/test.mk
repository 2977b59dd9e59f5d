# Directed test of STATUS.SATURATED, included by the Makefile
# make eco-rtl eco-test runs it on the patched RTL, make eco-test-netlist ECO_NETLIST=FILE on a routed netlist.

ECO_TEST := build/eco/saturated/test
ECO_TEST_RUNS := sat_sticky sat_never sat_overrun
ECO_TEST_CASES := eco/saturated/saturation_cases.py model/grake_model.py model/gen_cases.py
ECO_TEST_TIMEOUT ?= 120

# Another copy of the RTL is tested with ECO_RTL_TARGET= and ECO_RTL_FILES set to its file list.
ECO_RTL_TARGET ?= eco-rtl
ECO_RTL_FILES ?= build/eco/saturated/rtl/files.f

# Entries of a file list, taken from the list's own folder where they exist there, else from the top
eco_sources = $(foreach file,$(shell grep -v -E '^\s*(\#|//|\+|-|$$)' $(1)),$(abspath $(or $(wildcard $(dir $(1))$(file)),$(file))))

# Arguments: work folder, sources and the name in the summary lines.
# The bench reads tests/cases/NAME from its working directory, so every run starts in the work folder. A run
# passes only on the bench's PASS line with exit status 0, so a time-out, a crash or a missing line fails it.
define eco_test_runs
	rm -rf $(1)
	@mkdir -p $(1)
	python3 eco/saturated/saturation_cases.py --out $(1)/tests/cases > $(1)/cases.log 2>&1 \
	    || { tail -n 20 $(1)/cases.log; exit 1; }
	@cat $(1)/cases.log
	@status=0; \
	for run in $(ECO_TEST_RUNS); do \
	    (cd $(1) && timeout $(ECO_TEST_TIMEOUT) $(call sim_run,grake_tb) $(2) $(abspath $(CHECK_MODELS) tb/grake_tb.sv) \
	        +test=$$run > $$run.log 2>&1); result=$$?; \
	    if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$run.log && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then \
	        echo "$(3): $$run PASS"; \
	    else \
	        grep -v warning $(1)/$$run.log | tail -n 5; \
	        echo "$(3): $$run FAIL (exit status $$result), see $(1)/$$run.log"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "$(3): PASS" || { echo "$(3): FAIL"; exit 1; }
endef

.PHONY: eco-test eco-test-netlist

# The patched copy must supply every source. An entry that falls back to rtl/ would test the released RTL.
eco-test: $(ECO_RTL_TARGET) $(ECO_TEST_CASES) tb/grake_tb.sv tools/sim.mk
	@test -f $(ECO_RTL_FILES) || { echo "eco-test: $(ECO_RTL_FILES) missing, run make eco-rtl"; exit 1; }
	@for source in $(call eco_sources,$(ECO_RTL_FILES)); do \
	    case $$source in $(abspath rtl)/*) echo "eco-test: $$source is not in the patched copy"; exit 1;; esac; \
	done
	$(call eco_test_runs,$(ECO_TEST)/rtl,$(call eco_sources,$(ECO_RTL_FILES)),eco-test)

eco-test-netlist: $(ECO_TEST_CASES) tb/grake_tb.sv tools/sim.mk
	@test -n "$(ECO_NETLIST)" || { echo "eco-test-netlist: give ECO_NETLIST=FILE"; exit 1; }
	@test -f "$(ECO_NETLIST)" || { echo "eco-test-netlist: $(ECO_NETLIST) missing"; exit 1; }
	$(call eco_test_runs,$(ECO_TEST)/netlist,$(abspath $(ECO_NETLIST)),eco-test-netlist)
