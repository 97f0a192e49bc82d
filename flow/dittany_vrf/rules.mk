lane_views := build/$(lane)/$(lane)_SS.lib build/$(lane)/$(lane)_TT.lib build/$(lane)/$(lane)_FF.lib build/$(lane)/$(lane).lef
placed_lane_views := $(subst build/$(lane)/,build/$(lane)/placed/,$(lane_views))

.PHONY: cts-top route-top final-top
cts-top: build/$(top)/cts.odb
route-top: build/$(top)/route.odb
final-top: build/$(top)/final.gds build/$(top)/top.gds signoff/$(top).bumps.toml

# The spine's inferred gates stay outside its two RTL gates. With gates behind them too (391 in all), the
# spine's clock tree spread the flat clk skew to 88 ps and its hold buffers to 11.7% of the top's cells.
top_synth_sdc := constraints/dittany_vrf.synth_1ghz.sdc
top_synth_settings := SYNTH_NESTED_GATES=0 SYNTH_EXTRA_SDC=$(top_synth_sdc)
build/$(top)/synth.inputs: $(top_sources) $(lane_views) $(top_flow_sdc) $(top_synth_sdc) $(common) FORCE
	$(call stamp_settings,$(top_synth_settings))
build/$(top)/synth.v: build/$(top)/synth.inputs
	$(top_synth_settings) $(call synthesize,$(top),build/$(top),$(top_flow_sdc),$(top_sources),build/$(lane)/$(lane)_SS.lib,build/$(lane)/$(lane).lef)

# synthesis against the placed lane, for the early checks alone
build/$(top)/early/synth.inputs: $(top_sources) $(placed_lane_views) $(top_flow_sdc) $(top_synth_sdc) $(common) FORCE
	$(call stamp_settings,$(top_synth_settings))
build/$(top)/early/synth.v: build/$(top)/early/synth.inputs
	$(top_synth_settings) $(call synthesize,$(top),build/$(top)/early,$(top_flow_sdc),$(top_sources),build/$(lane)/placed/$(lane)_SS.lib,build/$(lane)/placed/$(lane).lef)

build/$(top)/floorplan.inputs: build/$(top)/synth.v $(lane_views) flow/dittany_vrf/floorplan.tcl flow/pin_table.tcl flow/pins/$(top).tsv $(top_settings) $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/$(top)/floorplan.odb: build/$(top)/floorplan.inputs
	$(call layout,$(top),flow/dittany_vrf/floorplan.tcl,floorplan)

build/$(top)/power.inputs: build/$(top)/floorplan.odb flow/dittany_vrf/power.tcl $(top_settings) $(common) FORCE
	$(stamp)
build/$(top)/power.odb: build/$(top)/power.inputs
	$(call layout,$(top),flow/dittany_vrf/power.tcl,power)

build/$(top)/scan.inputs: build/$(top)/power.odb flow/scan.tcl $(top_settings) $(common) FORCE
	$(stamp)
build/$(top)/scan.odb: build/$(top)/scan.inputs
	$(call layout,$(top),flow/scan.tcl,scan)

build/$(top)/place.inputs: build/$(top)/scan.odb flow/place.tcl flow/stitch.tcl flow/scan_enable.tcl flow/spares.tcl $(top_settings) $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/$(top)/place.odb: build/$(top)/place.inputs
	$(call layout,$(top),flow/place.tcl,place)

build/$(top)/htree.inputs: build/$(top)/place.odb flow/dittany_vrf/htree.tcl $(top_settings) $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/$(top)/htree.odb: build/$(top)/htree.inputs
	$(call layout,$(top),flow/dittany_vrf/htree.tcl,htree)

build/$(top)/cts.inputs: build/$(top)/htree.odb build/$(lane)/$(lane)_FF.lib flow/dittany_vrf/cts.tcl flow/dittany_vrf/corners.tcl flow/dittany_vrf/flat_reference.tcl build/$(lane)/scan_chains.tsv flow/dittany_vrf/reports.tcl $(top_settings) $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/$(top)/cts.odb: build/$(top)/cts.inputs
	$(call layout,$(top),flow/dittany_vrf/cts.tcl,cts)

build/$(top)/route.inputs: build/$(top)/cts.odb build/$(lane)/$(lane)_FF.lib flow/dittany_vrf/route.tcl flow/dittany_vrf/corners.tcl flow/dittany_vrf/flat_reference.tcl build/$(lane)/scan_chains.tsv flow/dittany_vrf/reports.tcl $(top_settings) $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/$(top)/route.odb: build/$(top)/route.inputs
	$(call layout,$(top),flow/dittany_vrf/route.tcl,route)

build/$(top)/eco.inputs: build/$(top)/route.odb build/$(lane)/$(lane)_FF.lib flow/eco.tcl flow/hold_trim.tcl flow/dittany_vrf/corners.tcl flow/dittany_vrf/flat_reference.tcl build/$(lane)/scan_chains.tsv flow/dittany_vrf/reports.tcl $(top_settings) $(top_flow_sdc) constraints/dittany_vrf.shift.sdc $(common) FORCE
	$(stamp)
build/$(top)/eco.odb: build/$(top)/eco.inputs
	$(call layout,$(top),flow/eco.tcl,eco)

build/$(top)/final.inputs: build/$(top)/eco.odb build/$(lane)/$(lane)_FF.lib flow/dittany_vrf/final.tcl flow/scan_enable_report.tcl flow/dittany_vrf/corners.tcl flow/dittany_vrf/reports.tcl $(top_settings) $(top_flow_sdc) $(common) FORCE
	$(stamp)
build/$(top)/final.odb: build/$(top)/final.inputs
	$(call layout,$(top),flow/dittany_vrf/final.tcl,final)

# layout streams
# The top's own stream leaves the lanes empty. The merged one takes the lanes' streams, and only the banks,
# which have no layout, stay empty. The stream reader looks for a relative LEF path beside the DEF, so the
# lane's abstract goes in by its full path. Without it the mirrored lanes land one lane width off.
top_stream_lefs := $(platform)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath build/$(lane)/$(lane).lef) $(bank_lef)
top_stream_cells := $(foreach vt,R L SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
top_stream_inputs := build/$(top)/final.odb flow/merge_gds.py $(platform)/KLayout/asap7.lyt
build/$(top)/top.gds: $(top_stream_inputs)
	$(PYTHON_EXE) flow/merge_gds.py --def build/$(top)/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(top_stream_lefs) --gds $(top_stream_cells) \
	  --allow-empty '$(lane)|$(bank)' --out $@ > build/$(top)/top_gds.log 2>&1 || { tail build/$(top)/top_gds.log; false; }
build/$(top)/final.gds: $(top_stream_inputs) build/$(lane)/final.gds
	$(PYTHON_EXE) flow/merge_gds.py --def build/$(top)/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(top_stream_lefs) --gds $(top_stream_cells) build/$(lane)/final.gds \
	  --allow-empty $(bank) --out $@ > build/$(top)/final_gds.log 2>&1 || { tail build/$(top)/final_gds.log; false; }

signoff/$(top).bumps.toml: build/$(top)/power.odb flow/dittany_vrf/bumps.tcl $(top_settings)
	$(call layout,$(top),flow/dittany_vrf/bumps.tcl,bumps)

# picture of the routed top, the lanes drawn from their abstract
build/$(top)/final.png: build/$(top)/final.odb build/$(lane)/$(lane).lef flow/picture.tcl
	PICTURE_DEF=build/$(top)/final.def PICTURE_BANK=$(bank) PICTURE_LEF=build/$(lane)/$(lane).lef PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/$(top)/picture.log 2>&1 || { tail build/$(top)/picture.log; false; }

# floorplan picture of the routed top: lane outlines with their banks, the spine's cells and the clock wires
build/$(top)/floorplan.png: build/$(top)/final.odb build/$(lane)/$(lane).lef build/$(lane)/final.odb flow/floorplan_picture.tcl
	PICTURE_DEF=build/$(top)/final.def PICTURE_BANK=$(bank) PICTURE_LEF=build/$(lane)/$(lane).lef PICTURE_LANE_DEF=build/$(lane)/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/floorplan_picture.tcl > build/$(top)/floorplan_picture.log 2>&1 || { tail build/$(top)/floorplan_picture.log; false; }
