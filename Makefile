include tools/tools.mk

THREADS ?= 8
SHELL := /bin/bash

lane_sources := $(filter rtl/%,$(shell cat rtl/lane.f))
top_sources := $(lane_sources) $(filter-out $(lane_sources),$(filter rtl/%,$(shell cat rtl/spine.f 2>/dev/null)))
platform := $(FLOW_HOME)/platforms/asap7
bank_lib := $(platform)/lib/NLDM/fakeregfile_64x64.lib
bank_lef := $(platform)/lef/fakeregfile_64x64.lef
common := Makefile flow/setup.tcl $(tool_files)

.PHONY: synth-lane place-lane synth-top place-top ci-flow check-floorplan-lane check-floorplan-top check-floorplan-test equiv-lane equiv-top early-lane early-top FORCE

synth-lane: build/vrf_lane/synth.v
place-lane: build/vrf_lane/place.odb build/vrf_lane/vrf_lane_SS.lib
synth-top: build/dittany_vrf/synth.v
place-top: build/dittany_vrf/place.odb

# A stage runs again only when the contents of its inputs change. Each stamp lists
# the inputs with their hashes and is rewritten only when that list changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# lane
build/vrf_lane/synth.inputs: $(lane_sources) constraints/vrf_lane.func.sdc $(common) FORCE
	$(stamp)
build/vrf_lane/synth.v: build/vrf_lane/synth.inputs
	$(call synthesize,vrf_lane,build/vrf_lane,constraints/vrf_lane.func.sdc,$(lane_sources),$(bank_lib),$(bank_lef))

build/vrf_lane/floorplan.inputs: build/vrf_lane/synth.v flow/vrf_lane/floorplan.tcl flow/vrf_lane/config.tcl constraints/vrf_lane.func.sdc $(common) FORCE
	$(stamp)
build/vrf_lane/floorplan.odb: build/vrf_lane/floorplan.inputs
	$(call layout,vrf_lane,flow/vrf_lane/floorplan.tcl,floorplan)

build/vrf_lane/power.inputs: build/vrf_lane/floorplan.odb flow/vrf_lane/power.tcl flow/vrf_lane/config.tcl $(common) FORCE
	$(stamp)
build/vrf_lane/power.odb: build/vrf_lane/power.inputs
	$(call layout,vrf_lane,flow/vrf_lane/power.tcl,power)

build/vrf_lane/scan.inputs: build/vrf_lane/power.odb flow/scan.tcl flow/vrf_lane/config.tcl $(common) FORCE
	$(stamp)
build/vrf_lane/scan.odb: build/vrf_lane/scan.inputs
	$(call layout,vrf_lane,flow/scan.tcl,scan)

build/vrf_lane/place.inputs: build/vrf_lane/scan.odb flow/place.tcl flow/vrf_lane/config.tcl constraints/vrf_lane.func.sdc $(common) FORCE
	$(stamp)
build/vrf_lane/place.odb: build/vrf_lane/place.inputs
	$(call layout,vrf_lane,flow/place.tcl,place)

build/vrf_lane/views.inputs: build/vrf_lane/place.odb flow/views.tcl flow/vrf_lane/config.tcl constraints/vrf_lane.func.sdc $(common) FORCE
	$(stamp)
build/vrf_lane/vrf_lane_SS.lib: build/vrf_lane/views.inputs
	$(call layout,vrf_lane,flow/views.tcl,views_SS,CORNER=SS)
	$(call layout,vrf_lane,flow/views.tcl,views_TT,CORNER=TT)
	$(call layout,vrf_lane,flow/views.tcl,views_FF,CORNER=FF)

# top
lane_views := build/vrf_lane/vrf_lane_SS.lib build/vrf_lane/vrf_lane.lef

build/dittany_vrf/synth.inputs: $(top_sources) $(lane_views) constraints/dittany_vrf.func.sdc $(common) FORCE
	$(stamp)
build/dittany_vrf/synth.v: build/dittany_vrf/synth.inputs
	$(call synthesize,dittany_vrf,build/dittany_vrf,constraints/dittany_vrf.func.sdc,$(top_sources),build/vrf_lane/vrf_lane_SS.lib,build/vrf_lane/vrf_lane.lef)

build/dittany_vrf/floorplan.inputs: build/dittany_vrf/synth.v $(lane_views) flow/dittany_vrf/floorplan.tcl flow/dittany_vrf/config.tcl constraints/dittany_vrf.func.sdc $(common) FORCE
	$(stamp)
build/dittany_vrf/floorplan.odb: build/dittany_vrf/floorplan.inputs
	$(call layout,dittany_vrf,flow/dittany_vrf/floorplan.tcl,floorplan)

build/dittany_vrf/power.inputs: build/dittany_vrf/floorplan.odb flow/dittany_vrf/power.tcl flow/dittany_vrf/config.tcl $(common) FORCE
	$(stamp)
build/dittany_vrf/power.odb: build/dittany_vrf/power.inputs
	$(call layout,dittany_vrf,flow/dittany_vrf/power.tcl,power)

build/dittany_vrf/scan.inputs: build/dittany_vrf/power.odb flow/scan.tcl flow/dittany_vrf/config.tcl $(common) FORCE
	$(stamp)
build/dittany_vrf/scan.odb: build/dittany_vrf/scan.inputs
	$(call layout,dittany_vrf,flow/scan.tcl,scan)

build/dittany_vrf/place.inputs: build/dittany_vrf/scan.odb flow/place.tcl flow/dittany_vrf/config.tcl constraints/dittany_vrf.func.sdc $(common) FORCE
	$(stamp)
build/dittany_vrf/place.odb: build/dittany_vrf/place.inputs
	$(call layout,dittany_vrf,flow/place.tcl,place)

# checks
check-floorplan-lane: build/vrf_lane/place.odb
	$(call layout,vrf_lane,scripts/check_floorplan.tcl,check_start,CHECK_STAGE=scan)
	$(call layout,vrf_lane,scripts/check_floorplan.tcl,check_placed,CHECK_STAGE=place)
	@grep -h "PASS\|FAIL\|OPEN" build/vrf_lane/check_start.log build/vrf_lane/check_placed.log

check-floorplan-top: build/dittany_vrf/place.odb
	$(call layout,dittany_vrf,scripts/check_floorplan.tcl,check_start,CHECK_STAGE=scan)
	$(call layout,dittany_vrf,scripts/check_floorplan.tcl,check_placed,CHECK_STAGE=place)
	@grep -h "PASS\|FAIL\|OPEN" build/dittany_vrf/check_start.log build/dittany_vrf/check_placed.log

# The check must refuse a lane whose pins face away from the spine.
check-floorplan-test: build/vrf_lane/place.odb
	@if $(call layout,vrf_lane,scripts/check_floorplan.tcl,check_bad_case,CHECK_STAGE=place CHECK_DEF=tests/cases/lane_pins_west.def) 2>/dev/null; then \
	  echo "check_floorplan passed tests/cases/lane_pins_west.def"; false; \
	fi
	@grep "^pin_side *FAIL" build/vrf_lane/check_bad_case.log
	@echo "check_floorplan refused tests/cases/lane_pins_west.def, as it must"

equiv-lane: build/vrf_lane/place.odb
	$(call equivalence,vrf_lane,build/vrf_lane/place.v,$(lane_sources))

equiv-top: build/dittany_vrf/place.odb
	EQUIV_CLOCKS="clk axi_clk" EQUIV_MACRO_LIBS=build/vrf_lane/vrf_lane_SS.lib EQUIV_BLACKBOXES=vrf_lane \
	  $(call equivalence,dittany_vrf,build/dittany_vrf/place.v,$(top_sources))

early-lane: build/vrf_lane/place.odb
	signoff run signoff/vrf_lane.toml --early build/vrf_lane/place.def

early-top: build/dittany_vrf/synth.v
	signoff run signoff/dittany_vrf.toml --early build/dittany_vrf/synth.v

ci-flow: place-lane
	$(MAKE) check-floorplan-lane check-floorplan-test equiv-lane
	$(MAKE) early-lane
	$(MAKE) early-top
