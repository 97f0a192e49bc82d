include tools/tools.mk

THREADS ?= 8
SHELL := /bin/bash

lane_sources := $(filter rtl/%,$(shell cat rtl/lane.f))
top_sources := $(lane_sources) $(filter-out $(lane_sources),$(filter rtl/%,$(shell cat rtl/spine.f 2>/dev/null)))
platform := $(FLOW_HOME)/platforms/asap7
bank_lib := $(platform)/lib/NLDM/fakeregfile_64x64.lib
bank_lef := $(platform)/lef/fakeregfile_64x64.lef
# The make files themselves are left out, so that a new target rebuilds nothing.
common := flow/setup.tcl $(tool_files)

# Both levels are built for the 1.0 GHz grade, and the one layout of each is signed off at both grades.
lane_configs := vrf_lane vrf_lane_1ghz
top_configs := dittany_vrf dittany_vrf_1ghz
lane_flow_sdc := constraints/vrf_lane.func_1ghz.sdc
top_flow_sdc := constraints/dittany_vrf.func_1ghz.sdc
top_build ?= build/dittany_vrf
top_config ?= dittany_vrf
rtl_root ?= .
bench_dir ?= tb

.PHONY: synth-lane place-lane cts-lane route-lane final-lane picture-lane picture-top pictures synth-top place-top ci-flow check-floorplan-lane check-floorplan-top check-floorplan-test equiv-lane equiv-top early-lane early-top handoff FORCE

synth-lane: build/vrf_lane/synth.v
place-lane: build/vrf_lane/place.odb build/vrf_lane/placed/vrf_lane_SS.lib
cts-lane: build/vrf_lane/cts.odb
route-lane: build/vrf_lane/route.odb
final-lane: build/vrf_lane/final.odb build/vrf_lane/final.gds build/vrf_lane/vrf_lane_SS.lib
picture-lane: build/vrf_lane/final.png
picture-top: build/dittany_vrf/final.png

# the layout pictures of the documents, drawn from the final layouts
pictures: build/vrf_lane/final.png $(top_build)/final.png build/dittany_vrf/floorplan.png
	cp build/vrf_lane/final.png doc/images/vrf_lane_final.png
	cp $(top_build)/final.png doc/images/dittany_vrf_final.png
	cp build/dittany_vrf/floorplan.png doc/images/dittany_vrf_floorplan.png
synth-top: build/dittany_vrf/synth.v
place-top: build/dittany_vrf/place.odb

# A stage runs again only when the contents of its inputs change. Each stamp lists
# the inputs with their hashes and is rewritten only when that list changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the same, with settings that the stage takes from its command line
define stamp_settings
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include flow/vrf_lane/rules.mk
include flow/dittany_vrf/rules.mk
include scripts/checks.mk
include flow/handoff.mk

# checks
check-floorplan-lane: build/vrf_lane/place.odb
	$(call layout,vrf_lane,scripts/check_floorplan.tcl,check_start,CHECK_STAGE=scan)
	$(call layout,vrf_lane,scripts/check_floorplan.tcl,check_placed,CHECK_STAGE=place)
	@grep -h "PASS\|FAIL\|OPEN" build/vrf_lane/check_start.log build/vrf_lane/check_placed.log

check-floorplan-top: build/dittany_vrf/place.odb
	$(call layout,dittany_vrf,scripts/check_floorplan.tcl,check_start,CHECK_STAGE=scan)
	$(call layout,dittany_vrf,scripts/check_floorplan.tcl,check_placed,CHECK_STAGE=place)
	@grep -h "PASS\|FAIL\|OPEN" build/dittany_vrf/check_start.log build/dittany_vrf/check_placed.log

# The check must refuse a lane whose pins face away from the spine, and a placed lane with one pin moved.
check-floorplan-test: build/vrf_lane/place.odb
	@if $(call layout,vrf_lane,scripts/check_floorplan.tcl,check_bad_case,CHECK_STAGE=place CHECK_DEF=tests/cases/lane_pins_west.def) 2>/dev/null; then \
	  echo "check_floorplan passed tests/cases/lane_pins_west.def"; false; \
	fi
	@grep "^pin_side *FAIL" build/vrf_lane/check_bad_case.log
	@echo "check_floorplan refused tests/cases/lane_pins_west.def, as it must"
	@awk -f tests/cases/lane_pin_moved.awk build/vrf_lane/place.def > build/vrf_lane/pin_moved.def
	@if $(call layout,vrf_lane,scripts/check_floorplan.tcl,check_pin_moved,CHECK_STAGE=place CHECK_DEF=build/vrf_lane/pin_moved.def) 2>/dev/null; then \
	  echo "check_floorplan passed tests/cases/lane_pin_moved.awk"; false; \
	fi
	@grep "^pin_table *FAIL .*ctl_mac_abuf" build/vrf_lane/check_pin_moved.log
	@echo "check_floorplan refused tests/cases/lane_pin_moved.awk, as it must"

equiv-lane: build/vrf_lane/place.odb
	$(call equivalence,vrf_lane,build/vrf_lane/place.v,$(lane_sources))

equiv-top: build/dittany_vrf/place.odb
	EQUIV_CLOCKS="clk axi_clk" EQUIV_MACRO_LIBS=build/vrf_lane/vrf_lane_SS.lib EQUIV_BLACKBOXES=vrf_lane \
	  $(call equivalence,dittany_vrf,build/dittany_vrf/place.v,$(top_sources))

# the early checks of both grades; each run has a folder of its own
early-lane: build/vrf_lane/place.odb
	for config in $(lane_configs); do \
	  signoff run signoff/$$config.toml --early build/vrf_lane/place.def --out build/signoff/early_$$config || exit 1; \
	done

early-top: build/dittany_vrf/early/synth.v
	for config in $(top_configs); do \
	  signoff run signoff/$$config.toml --early build/dittany_vrf/early/synth.v --out build/signoff/early_$$config \
	    -D lane=build/vrf_lane/placed -D lane_model=rtl/vrf_lane.sv || exit 1; \
	done

ci-flow: place-lane
	$(MAKE) check-floorplan-lane check-floorplan-test equiv-lane
	$(MAKE) early-lane
	$(MAKE) early-top

# continuous integration
# The bench, coverage and mutants run at 850 MHz; the 1.0 GHz configurations differ only in their limits,
# constraints and clock periods, so their lock is compared.
ci_checks ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function
ci-function:
	signoff run signoff/vrf_lane.toml --only $(ci_checks) --out build/signoff/ci_vrf_lane
	signoff run signoff/dittany_vrf.toml --only $(ci_checks) --out build/signoff/ci_dittany_vrf -D lane_model=rtl/vrf_lane.sv
	signoff run signoff/vrf_lane_1ghz.toml --only lock --out build/signoff/ci_vrf_lane_1ghz
	signoff run signoff/dittany_vrf_1ghz.toml --only lock --out build/signoff/ci_dittany_vrf_1ghz -D lane_model=rtl/vrf_lane.sv

ci: ci-function ci-flow check-bank_gate check-mac

# sign-off of the one layout of each level at both grades, then the own checks at both grades
# The lane's whole runs come first, since the top's levels check reads their verdicts.
.PHONY: signoff
signoff: final-lane final-top
	signoff run signoff/vrf_lane.toml
	signoff run signoff/vrf_lane_1ghz.toml
	signoff run signoff/dittany_vrf.toml
	signoff run signoff/dittany_vrf_1ghz.toml
	$(MAKE) -k checks checks-1ghz check-floorplan-lane check-floorplan-top

# the release bars on the same layouts, after make signoff and make handoff
.PHONY: release
release:
	signoff run signoff/vrf_lane.toml --release
	signoff run signoff/vrf_lane_1ghz.toml --release
	signoff run signoff/dittany_vrf.toml --release
	signoff run signoff/dittany_vrf_1ghz.toml --release

# content digests of the final layouts, the base of a later change in metal alone
.PHONY: digests
digests: final-lane final-top
	python3 scripts/layout_digest.py build/vrf_lane/final.def build/vrf_lane/final.gds \
	  build/dittany_vrf/final.def build/dittany_vrf/final.gds | tee build/digests.txt
