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
