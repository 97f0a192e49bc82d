# release 1.3, a change in metal alone on the 1.2 layouts

# The frozen design's sources stay as they are. The change of the RTL and of the bench is applied to a copy.
eco_src := build/eco/src
eco_patches := eco/rtl.patch $(wildcard eco/tb.patch)
eco_inputs := $(shell find rtl tb tests/cases models -type f 2>/dev/null | sort) $(eco_patches)

.PHONY: eco-sources
eco-sources: build/eco/applied

build/eco/applied.inputs: $(eco_inputs) FORCE
	$(stamp)
build/eco/applied: build/eco/applied.inputs
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cp -r rtl tb tests models $(eco_src)/
	for patch in $(eco_patches); do patch -s -p1 -d $(eco_src) < $$patch || exit 1; done
	cp $< $@
