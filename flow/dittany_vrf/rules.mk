lane_views := build/vrf_lane/vrf_lane_SS.lib build/vrf_lane/vrf_lane_TT.lib build/vrf_lane/vrf_lane_FF.lib build/vrf_lane/vrf_lane.lef
placed_lane_views := $(subst build/vrf_lane/,build/vrf_lane/placed/,$(lane_views))

.PHONY: cts-top route-top final-top
cts-top: build/dittany_vrf/cts.odb
route-top: build/dittany_vrf/route.odb
final-top: build/dittany_vrf/final.gds build/dittany_vrf/top.gds signoff/dittany_vrf.bumps.toml

# The spine's inferred gates stay outside its two RTL gates. With gates behind them too (391 in all), the
# spine's clock tree spread the flat clk skew to 88 ps and its hold buffers to 11.7% of the top's cells.
top_synth_settings := SYNTH_NESTED_GATES=0
build/dittany_vrf/synth.inputs: $(top_sources) $(lane_views) $(top_flow_sdc) $(common) FORCE
	$(call stamp_settings,$(top_synth_settings))
build/dittany_vrf/synth.v: build/dittany_vrf/synth.inputs
	$(top_synth_settings) $(call synthesize,dittany_vrf,build/dittany_vrf,$(top_flow_sdc),$(top_sources),build/vrf_lane/vrf_lane_SS.lib,build/vrf_lane/vrf_lane.lef)

# synthesis against the placed lane, for the early checks alone
build/dittany_vrf/early/synth.inputs: $(top_sources) $(placed_lane_views) $(top_flow_sdc) $(common) FORCE
	$(call stamp_settings,$(top_synth_settings))
build/dittany_vrf/early/synth.v: build/dittany_vrf/early/synth.inputs
	$(top_synth_settings) $(call synthesize,dittany_vrf,build/dittany_vrf/early,$(top_flow_sdc),$(top_sources),build/vrf_lane/placed/vrf_lane_SS.lib,build/vrf_lane/placed/vrf_lane.lef)

build/dittany_vrf/floorplan.inputs: build/dittany_vrf/synth.v $(lane_views) flow/dittany_vrf/floorplan.tcl flow/pin_table.tcl flow/pins/dittany_vrf.tsv flow/dittany_vrf/config.tcl $(top_flow_sdc) $(common) FORCE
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

build/dittany_vrf/place.inputs: build/dittany_vrf/scan.odb flow/place.tcl flow/scan_enable.tcl flow/spares.tcl flow/dittany_vrf/config.tcl $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/dittany_vrf/place.odb: build/dittany_vrf/place.inputs
	$(call layout,dittany_vrf,flow/place.tcl,place)

build/dittany_vrf/htree.inputs: build/dittany_vrf/place.odb flow/dittany_vrf/htree.tcl flow/dittany_vrf/config.tcl $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/dittany_vrf/htree.odb: build/dittany_vrf/htree.inputs
	$(call layout,dittany_vrf,flow/dittany_vrf/htree.tcl,htree)

build/dittany_vrf/cts.inputs: build/dittany_vrf/htree.odb build/vrf_lane/vrf_lane_FF.lib flow/dittany_vrf/cts.tcl flow/dittany_vrf/corners.tcl flow/dittany_vrf/flat_reference.tcl build/vrf_lane/scan_chains.tsv flow/dittany_vrf/reports.tcl flow/dittany_vrf/config.tcl $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/dittany_vrf/cts.odb: build/dittany_vrf/cts.inputs
	$(call layout,dittany_vrf,flow/dittany_vrf/cts.tcl,cts)

build/dittany_vrf/route.inputs: build/dittany_vrf/cts.odb build/vrf_lane/vrf_lane_FF.lib flow/dittany_vrf/route.tcl flow/dittany_vrf/corners.tcl flow/dittany_vrf/flat_reference.tcl build/vrf_lane/scan_chains.tsv flow/dittany_vrf/reports.tcl flow/dittany_vrf/config.tcl $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/dittany_vrf/route.odb: build/dittany_vrf/route.inputs
	$(call layout,dittany_vrf,flow/dittany_vrf/route.tcl,route)

build/dittany_vrf/eco.inputs: build/dittany_vrf/route.odb flow/eco.tcl flow/dittany_vrf/config.tcl $(common) FORCE
	$(stamp)
build/dittany_vrf/eco.odb: build/dittany_vrf/eco.inputs
	$(call layout,dittany_vrf,flow/eco.tcl,eco)

build/dittany_vrf/final.inputs: build/dittany_vrf/eco.odb build/vrf_lane/vrf_lane_FF.lib flow/dittany_vrf/final.tcl flow/scan_enable_report.tcl flow/dittany_vrf/corners.tcl flow/dittany_vrf/reports.tcl flow/dittany_vrf/config.tcl $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/dittany_vrf/final.odb: build/dittany_vrf/final.inputs
	$(call layout,dittany_vrf,flow/dittany_vrf/final.tcl,final)

# layout streams
# The top's own stream leaves the lanes empty. The merged one takes the lanes' streams, and only the banks,
# which have no layout, stay empty. The stream reader looks for a relative LEF path beside the DEF, so the
# lane's abstract goes in by its full path. Without it the mirrored lanes land one lane width off.
top_stream_lefs := $(platform)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath build/vrf_lane/vrf_lane.lef) $(bank_lef)
top_stream_cells := $(foreach vt,R L SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
top_stream_inputs := build/dittany_vrf/final.odb flow/merge_gds.py $(platform)/KLayout/asap7.lyt
build/dittany_vrf/top.gds: $(top_stream_inputs)
	$(PYTHON_EXE) flow/merge_gds.py --def build/dittany_vrf/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(top_stream_lefs) --gds $(top_stream_cells) \
	  --allow-empty 'vrf_lane|fakeregfile_64x64' --out $@ > build/dittany_vrf/top_gds.log 2>&1 || { tail build/dittany_vrf/top_gds.log; false; }
build/dittany_vrf/final.gds: $(top_stream_inputs) build/vrf_lane/final.gds
	$(PYTHON_EXE) flow/merge_gds.py --def build/dittany_vrf/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(top_stream_lefs) --gds $(top_stream_cells) build/vrf_lane/final.gds \
	  --allow-empty fakeregfile_64x64 --out $@ > build/dittany_vrf/final_gds.log 2>&1 || { tail build/dittany_vrf/final_gds.log; false; }

signoff/dittany_vrf.bumps.toml: build/dittany_vrf/power.odb flow/dittany_vrf/bumps.tcl flow/dittany_vrf/config.tcl
	$(call layout,dittany_vrf,flow/dittany_vrf/bumps.tcl,bumps)

# picture of the routed top, the lanes drawn from their abstract
build/dittany_vrf/final.png: build/dittany_vrf/final.odb build/vrf_lane/vrf_lane.lef flow/picture.tcl
	PICTURE_DEF=build/dittany_vrf/final.def PICTURE_LEF=build/vrf_lane/vrf_lane.lef PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/dittany_vrf/picture.log 2>&1 || { tail build/dittany_vrf/picture.log; false; }

# floorplan picture of the routed top: lane outlines with their banks, the spine's cells and the clock wires
build/dittany_vrf/floorplan.png: build/dittany_vrf/final.odb build/vrf_lane/vrf_lane.lef build/vrf_lane/final.odb flow/floorplan_picture.tcl
	PICTURE_DEF=build/dittany_vrf/final.def PICTURE_LEF=build/vrf_lane/vrf_lane.lef PICTURE_LANE_DEF=build/vrf_lane/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/floorplan_picture.tcl > build/dittany_vrf/floorplan_picture.log 2>&1 || { tail build/dittany_vrf/floorplan_picture.log; false; }
