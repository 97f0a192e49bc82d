# release 1.3, a change in metal alone on the 1.2 layouts

# The frozen design's sources stay as they are. The change of the RTL and of the bench is applied to a copy.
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

# the top of release 1.3
eco_top_sources := $(addprefix $(eco_src)/,$(top_sources))

.PHONY: synth-top-1.3 final-top-1.3
synth-top-1.3: $(top_build)/synth.v
final-top-1.3: $(top_build)/final.gds $(top_build)/top.gds

# The change's RTL synthesized alone, the reference of the patched netlist
$(top_build)/synth.inputs: build/eco/applied $(lane_views) constraints/dittany_vrf.func.sdc $(common) FORCE
	$(call stamp_settings,$(top_synth_settings))
$(top_build)/synth.v: $(top_build)/synth.inputs
	$(top_synth_settings) $(call synthesize,dittany_vrf,$(top_build),constraints/dittany_vrf.func.sdc,$(eco_top_sources),build/vrf_lane/vrf_lane_SS.lib,build/vrf_lane/vrf_lane.lef)

# The base must be the released 1.2 layout of both levels before anything is changed.
$(top_build)/base.inputs: build/vrf_lane/final.odb build/vrf_lane/final.gds build/dittany_vrf/final.odb build/dittany_vrf/final.gds \
    doc/release.rst scripts/check_base_digests.py scripts/layout_digest.py FORCE
	$(stamp)
$(top_build)/base.log: $(top_build)/base.inputs
	$(base_digest_check) $(foreach level,vrf_lane dittany_vrf,build/$(level)/final.def build/$(level)/final.gds) > $@.new || \
	  { cat $@.new; rm -f $@.new; false; }
	mv $@.new $@

$(top_build)/final.inputs: $(top_build)/base.log build/dittany_vrf/final.odb eco/status_error.tsv flow/dittany_vrf/metal_change.tcl \
    build/vrf_lane/vrf_lane_FF.lib flow/dittany_vrf/corners.tcl flow/dittany_vrf/flat_reference.tcl flow/dittany_vrf/reports.tcl \
    flow/dittany_vrf/config.tcl constraints/dittany_vrf.func.sdc $(common) FORCE
	$(stamp)
$(top_build)/final.odb: $(top_build)/final.inputs
	$(call layout_log,dittany_vrf,flow/dittany_vrf/metal_change.tcl,$(top_build)/metal_change.log,BASE=build/dittany_vrf OUT=$(top_build) \
	  PATCH_LIST=eco/status_error.tsv)

# layout streams of the changed top, as for the base
$(top_build)/top.gds: $(top_build)/final.odb flow/merge_gds.py $(platform)/KLayout/asap7.lyt
	$(PYTHON_EXE) flow/merge_gds.py --def $(top_build)/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(top_stream_lefs) --gds $(top_stream_cells) \
	  --allow-empty 'vrf_lane|fakeregfile_64x64' --out $@ > $(top_build)/top_gds.log 2>&1 || { tail $(top_build)/top_gds.log; false; }
$(top_build)/final.gds: $(top_build)/final.odb flow/merge_gds.py $(platform)/KLayout/asap7.lyt build/vrf_lane/final.gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(top_build)/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(top_stream_lefs) --gds $(top_stream_cells) build/vrf_lane/final.gds \
	  --allow-empty fakeregfile_64x64 --out $@ > $(top_build)/final_gds.log 2>&1 || { tail $(top_build)/final_gds.log; false; }

# pictures of the changed top
$(top_build)/final.png: $(top_build)/final.odb build/vrf_lane/vrf_lane.lef flow/picture.tcl
	PICTURE_DEF=$(top_build)/final.def PICTURE_LEF=build/vrf_lane/vrf_lane.lef PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(top_build)/picture.log 2>&1 || { tail $(top_build)/picture.log; false; }

# wire length and vias of the nets that the change routed, and of every net whose wiring differs from the base,
# in the base and in the changed layout
.PHONY: metal-change-report
metal-change-report: $(top_build)/final.odb
	@python3 scripts/routed_nets_diff.py build/dittany_vrf/final.def $(top_build)/final.def --out $(top_build)/differing_nets.txt
	@for nets in changed_nets differing_nets; do for layout in build/dittany_vrf $(top_build); do \
	  $(call check_layout,$(top_build)/$$nets.log,scripts/changed_nets.tcl,LAYOUT=$$layout/final.odb NETS=$(top_build)/$$nets.txt) || exit 1; \
	  echo "$$nets: $$(grep "^changed nets" $(top_build)/$$nets.log)"; \
	done; done

# picture of the change: the changed nets highlighted in the south band
$(top_build)/change.png: $(top_build)/final.odb build/vrf_lane/vrf_lane.lef flow/change_picture.tcl
	PICTURE_DEF=$(top_build)/final.def PICTURE_LEF=build/vrf_lane/vrf_lane.lef PICTURE_NETS=$(top_build)/changed_nets.txt PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/change_picture.tcl > $(top_build)/change_picture.log 2>&1 || { tail $(top_build)/change_picture.log; false; }
