include tools/tools.mk

THREADS ?= 8
SHELL := /bin/bash

# block
# The 32-register block is built by default, and the 64-register derivative by the same rules with VARIANT=r64.
# Each level keeps its own folder under build/ and its own settings in flow/LEVEL/config.tcl.
VARIANT ?=
ifeq ($(VARIANT),)
lane := vrf_lane
top := dittany_vrf
bank := fakeregfile_64x64
else ifeq ($(VARIANT),r64)
lane := vrf_lane_r64
top := dittany_vrf_r64
bank := fakeregfile_128x64
else
$(error VARIANT is empty or r64)
endif
suffix := $(if $(VARIANT),_$(VARIANT))
other_variant := $(if $(VARIANT),,r64)

lane_sources := $(filter rtl/%,$(shell cat rtl/lane$(suffix).f))
top_sources := $(lane_sources) $(filter-out $(lane_sources),$(filter rtl/%,$(shell cat rtl/spine$(suffix).f 2>/dev/null)))
platform := $(FLOW_HOME)/platforms/asap7
bank_lib := $(platform)/lib/NLDM/$(bank).lib
bank_lef := $(platform)/lef/$(bank).lef
bank_model := models/$(bank).sv
# The make files themselves are left out, so that a new target rebuilds nothing.
common := flow/setup.tcl $(tool_files)
# A derivative's settings add to those of the 32-register level.
lane_settings := flow/vrf_lane/config.tcl $(if $(VARIANT),flow/$(lane)/config.tcl)
top_settings := flow/dittany_vrf/config.tcl $(if $(VARIANT),flow/$(top)/config.tcl)

# Both levels are built for the 1.0 GHz grade, and the one layout of each is signed off at both grades.
# Both blocks share the top's constraints; the lanes' differ in the bank's name.
lane_configs := $(lane) $(lane)_1ghz
top_configs := $(top) $(top)_1ghz
lane_flow_sdc := constraints/$(lane).func_1ghz.sdc
# The lane's timing views are written from constraints of their own, without the scan pins' false paths.
lane_views_sdc := constraints/$(lane).views.sdc
top_flow_sdc := constraints/dittany_vrf.func_1ghz.sdc
top_build ?= build/$(top)
top_config ?= $(top)
rtl_root ?= .
bench_dir ?= tb

.PHONY: synth-lane place-lane cts-lane route-lane final-lane picture-lane picture-top pictures synth-top place-top ci-flow check-floorplan-lane check-floorplan-top check-floorplan-test equiv-lane equiv-top early-lane early-top handoff FORCE

synth-lane: build/$(lane)/synth.v
place-lane: build/$(lane)/place.odb build/$(lane)/placed/$(lane)_SS.lib
cts-lane: build/$(lane)/cts.odb
route-lane: build/$(lane)/route.odb
final-lane: build/$(lane)/final.odb build/$(lane)/final.gds build/$(lane)/$(lane)_SS.lib
picture-lane: build/$(lane)/final.png
picture-top: build/$(top)/final.png

# the layout pictures of the documents, drawn from the final layouts
pictures: build/$(lane)/final.png $(top_build)/final.png build/$(top)/floorplan.png
	cp build/$(lane)/final.png doc/images/$(lane)_final.png
	cp $(top_build)/final.png doc/images/$(top)_final.png
	cp build/$(top)/floorplan.png doc/images/$(top)_floorplan.png
synth-top: build/$(top)/synth.v
place-top: build/$(top)/place.odb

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
include scripts/store_port_proof.mk
include flow/handoff.mk

# checks
check-floorplan-lane: build/$(lane)/place.odb
	$(call layout,$(lane),scripts/check_floorplan.tcl,check_start,CHECK_STAGE=scan)
	$(call layout,$(lane),scripts/check_floorplan.tcl,check_placed,CHECK_STAGE=place)
	@grep -h "PASS\|FAIL\|OPEN" build/$(lane)/check_start.log build/$(lane)/check_placed.log

check-floorplan-top: build/$(top)/place.odb
	$(call layout,$(top),scripts/check_floorplan.tcl,check_start,CHECK_STAGE=scan)
	$(call layout,$(top),scripts/check_floorplan.tcl,check_placed,CHECK_STAGE=place)
	@grep -h "PASS\|FAIL\|OPEN" build/$(top)/check_start.log build/$(top)/check_placed.log

# The check must refuse a lane whose pins face away from the spine, a placed lane with one pin moved, and a
# placed lane with one scan chain cut.
check-floorplan-test: build/$(lane)/place.odb
	@if $(call layout,$(lane),scripts/check_floorplan.tcl,check_bad_case,CHECK_STAGE=place CHECK_DEF=tests/cases/lane_pins_west.def) 2>/dev/null; then \
	  echo "check_floorplan passed tests/cases/lane_pins_west.def"; false; \
	fi
	@grep "^pin_side *FAIL" build/$(lane)/check_bad_case.log
	@echo "check_floorplan refused tests/cases/lane_pins_west.def, as it must"
	@awk -f tests/cases/lane_pin_moved.awk build/$(lane)/place.def > build/$(lane)/pin_moved.def
	@if $(call layout,$(lane),scripts/check_floorplan.tcl,check_pin_moved,CHECK_STAGE=place CHECK_DEF=build/$(lane)/pin_moved.def) 2>/dev/null; then \
	  echo "check_floorplan passed tests/cases/lane_pin_moved.awk"; false; \
	fi
	@grep "^pin_table *FAIL .*ctl_mac_abuf" build/$(lane)/check_pin_moved.log
	@echo "check_floorplan refused tests/cases/lane_pin_moved.awk, as it must"
	@awk -f tests/cases/scan_chain_cut.awk build/$(lane)/place.def > build/$(lane)/chain_cut.def
	@if $(call layout,$(lane),scripts/check_floorplan.tcl,check_chain_cut,CHECK_STAGE=place CHECK_DEF=build/$(lane)/chain_cut.def) 2>/dev/null; then \
	  echo "check_floorplan passed tests/cases/scan_chain_cut.awk"; false; \
	fi
	@grep "^scan_chains *FAIL chain [0-9]* stops after" build/$(lane)/check_chain_cut.log
	@echo "check_floorplan refused tests/cases/scan_chain_cut.awk, as it must"

equiv-lane: build/$(lane)/place.odb
	$(call equivalence,$(lane),build/$(lane)/place.v,$(lane_sources))

equiv-top: build/$(top)/place.odb
	EQUIV_CLOCKS="clk axi_clk" EQUIV_MACRO_LIBS=build/$(lane)/$(lane)_SS.lib EQUIV_BLACKBOXES=$(lane) \
	  $(call equivalence,$(top),build/$(top)/place.v,$(top_sources))

# the early checks of both grades; each run has a folder of its own
early-lane: build/$(lane)/place.odb
	for config in $(lane_configs); do \
	  signoff run signoff/$$config.toml --early build/$(lane)/place.def --out build/signoff/early_$$config || exit 1; \
	done

early-top: build/$(top)/early/synth.v
	for config in $(top_configs); do \
	  signoff run signoff/$$config.toml --early build/$(top)/early/synth.v --out build/signoff/early_$$config \
	    -D lane=build/$(lane)/placed -D lane_model=rtl/$(lane).sv || exit 1; \
	done

# The floorplan check's refusal test reads the 32-register lane's cases.
ci-flow: place-lane
	$(MAKE) check-floorplan-lane $(if $(VARIANT),,check-floorplan-test) equiv-lane
	$(MAKE) early-lane
	$(MAKE) early-top

# the derivative's pin tables, drawn from the 32-register block's in the same order
# The lane's edge grows with its four bank pitches (core 120.96 to 146.88 um high), and the top's ports fill the
# middle half of its narrower south edge (157.086 to 140.778 um).
.PHONY: derive-pins
derive-pins:
	python3 scripts/derive_pins.py flow/pins/vrf_lane.tsv --axis y --old-span 0.54 121.5 --new-span 0.54 147.42 \
	  --widen ctl_rd_addr:6:7 --widen ctl_wr_addr:6:7 \
	  --source "pins of the 64-register lane, drawn from flow/pins/vrf_lane.tsv" > flow/pins/vrf_lane_r64.tsv
	python3 scripts/derive_pins.py flow/pins/dittany_vrf.tsv --axis x --old-span 39.2715 117.8145 --new-span 35.1945 105.5835 \
	  --source "pins of the 64-register top, drawn from flow/pins/dittany_vrf.tsv" > flow/pins/dittany_vrf_r64.tsv

# continuous integration
# The bench, coverage and mutants run at 850 MHz; the 1.0 GHz configurations differ only in their limits,
# constraints and clock periods, so their lock is compared. The derivative's bench runs with its lane's
# configuration, whose bench is the whole block's.
ci_checks ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function
ci-function:
	signoff run signoff/vrf_lane.toml --only $(ci_checks) --out build/signoff/ci_vrf_lane
	signoff run signoff/dittany_vrf.toml --only $(ci_checks) --out build/signoff/ci_dittany_vrf -D lane_model=rtl/vrf_lane.sv
	signoff run signoff/vrf_lane_r64.toml --only lock,design,bench,coverage --out build/signoff/ci_vrf_lane_r64
	signoff run signoff/dittany_vrf_r64.toml --only lock,design --out build/signoff/ci_dittany_vrf_r64 -D lane_model=rtl/vrf_lane_r64.sv
	for config in vrf_lane_1ghz dittany_vrf_1ghz vrf_lane_r64_1ghz dittany_vrf_r64_1ghz; do \
	  signoff run signoff/$$config.toml --only lock --out build/signoff/ci_$$config || exit 1; \
	done

ci: ci-function ci-flow check-bank_gate check-mac
	$(MAKE) VARIANT=r64 ci-flow

# sign-off of the one layout of each level of both blocks at both grades, then the own checks at both grades
# The lane's whole runs come first, since the top's levels check reads their verdicts. Each run writes its
# figures to runs/signoff.csv, against which the release runs hold theirs.
.PHONY: signoff signoff-block
signoff-block: final-lane final-top
	signoff run signoff/$(lane).toml --record
	signoff run signoff/$(lane)_1ghz.toml --record
	signoff run signoff/$(top).toml --record
	signoff run signoff/$(top)_1ghz.toml --record
	$(MAKE) -k checks checks-1ghz check-floorplan-lane check-floorplan-top

signoff:
	$(MAKE) signoff-block
	$(MAKE) VARIANT=r64 signoff-block

# the release bars on the same layouts, after make signoff and make handoff
release_configs := vrf_lane vrf_lane_1ghz dittany_vrf dittany_vrf_1ghz vrf_lane_r64 vrf_lane_r64_1ghz dittany_vrf_r64 dittany_vrf_r64_1ghz
.PHONY: release
release:
	for config in $(release_configs); do signoff run signoff/$$config.toml --release || exit 1; done

# content digests of the final layouts, the base of a later change in metal alone
.PHONY: digests
digests:
	python3 scripts/layout_digest.py $(foreach level,vrf_lane dittany_vrf vrf_lane_r64 dittany_vrf_r64,build/$(level)/final.def build/$(level)/final.gds) \
	  | tee build/digests.txt
