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
