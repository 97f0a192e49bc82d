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

# The top of the release is release 1.3, a change in metal on the rebuilt 1.2 layout (flow/eco.mk).
# Its RTL and bench are the frozen sources with the patches in eco/ applied to a copy.
eco_src := build/eco/src
top_build ?= build/dittany_vrf_1_3
top_config ?= dittany_vrf_1_3
rtl_root ?= $(eco_src)
bench_dir ?= $(eco_src)/tb
spare_patch_list ?= eco/status_error.tsv

.PHONY: synth-lane place-lane cts-lane route-lane final-lane picture-lane picture-top pictures synth-top place-top ci-flow check-floorplan-lane check-floorplan-top check-floorplan-test equiv-lane equiv-top early-lane early-top handoff FORCE

synth-lane: build/vrf_lane/synth.v
place-lane: build/vrf_lane/place.odb build/vrf_lane/placed/vrf_lane_SS.lib
cts-lane: build/vrf_lane/cts.odb
route-lane: build/vrf_lane/route.odb
final-lane: build/vrf_lane/final.odb build/vrf_lane/final.gds build/vrf_lane/vrf_lane_SS.lib
picture-lane: build/vrf_lane/final.png
picture-top: build/dittany_vrf/final.png

# the layout pictures of the documents, drawn from the final layouts
pictures: build/vrf_lane/final.png $(top_build)/final.png build/dittany_vrf/floorplan.png $(top_build)/change.png
	cp build/vrf_lane/final.png doc/images/vrf_lane_final.png
	cp $(top_build)/final.png doc/images/dittany_vrf_final.png
	cp build/dittany_vrf/floorplan.png doc/images/dittany_vrf_floorplan.png
	cp $(top_build)/change.png doc/images/dittany_vrf_1_3_change.png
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
include flow/eco.mk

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

early-top: build/dittany_vrf/early/synth.v
	signoff run signoff/dittany_vrf.toml --early build/dittany_vrf/early/synth.v -D lane=build/vrf_lane/placed -D lane_model=rtl/vrf_lane.sv

ci-flow: place-lane
	$(MAKE) check-floorplan-lane check-floorplan-test equiv-lane
	$(MAKE) early-lane
	$(MAKE) early-top

# continuous integration
ci_checks ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function
ci-function: eco-sources
	signoff run signoff/vrf_lane.toml --only $(ci_checks) --out build/signoff/ci_vrf_lane
	signoff run signoff/$(top_config).toml --only $(ci_checks) --out build/signoff/ci_$(top_config) -D lane_model=rtl/vrf_lane.sv

# Two more draws of the top's mutants, whose seeds put mutants on the lines that release 1.3 adds.
ci_mutant_seeds ?= 2 4
.PHONY: ci-mutants-change
ci-mutants-change: eco-sources
	for seed in $(ci_mutant_seeds); do \
	  signoff run signoff/$(top_config).toml --only mutants --seed $$seed --out build/signoff/ci_mutants_seed$$seed \
	    -D lane_model=rtl/vrf_lane.sv || exit 1; \
	done

ci: ci-function ci-mutants-change ci-flow check-bank_gate

# sign-off of both levels from the routed layouts, then the own checks
# The lane's whole run comes first, since the top's levels check reads its verdict. The top is release 1.3's.
.PHONY: signoff
signoff: final-lane final-top-1.3 synth-top-1.3
	signoff run signoff/vrf_lane.toml
	signoff run signoff/$(top_config).toml
	$(MAKE) -k checks check-floorplan-lane check-floorplan-top

# the release bars on the same layouts, after make signoff and make handoff
.PHONY: release
release:
	signoff run signoff/vrf_lane.toml --release
	signoff run signoff/$(top_config).toml --release

# content digests of the final layouts, the base of a later change in metal alone
.PHONY: digests
digests: final-lane final-top final-top-1.3
	python3 scripts/layout_digest.py build/vrf_lane/final.def build/vrf_lane/final.gds \
	  build/dittany_vrf/final.def build/dittany_vrf/final.gds \
	  $(top_build)/final.def $(top_build)/final.gds | tee build/digests.txt
