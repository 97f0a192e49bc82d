# Synthesis puts clock gates behind the lane's own gate too.
lane_synth_settings := SYNTH_NESTED_GATES=1
build/$(lane)/synth.inputs: $(lane_sources) $(lane_flow_sdc) $(common) FORCE
	$(call stamp_settings,$(lane_synth_settings))
build/$(lane)/synth.v: build/$(lane)/synth.inputs
	$(lane_synth_settings) $(call synthesize,$(lane),build/$(lane),$(lane_flow_sdc),$(lane_sources),$(bank_lib),$(bank_lef))

build/$(lane)/floorplan.inputs: build/$(lane)/synth.v flow/vrf_lane/floorplan.tcl flow/pin_table.tcl flow/pins/$(lane).tsv $(lane_settings) $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/$(lane)/floorplan.odb: build/$(lane)/floorplan.inputs
	$(call layout,$(lane),flow/vrf_lane/floorplan.tcl,floorplan)

build/$(lane)/power.inputs: build/$(lane)/floorplan.odb flow/vrf_lane/power.tcl $(lane_settings) $(common) FORCE
	$(stamp)
build/$(lane)/power.odb: build/$(lane)/power.inputs
	$(call layout,$(lane),flow/vrf_lane/power.tcl,power)

build/$(lane)/scan.inputs: build/$(lane)/power.odb flow/scan.tcl $(lane_settings) $(common) FORCE
	$(stamp)
build/$(lane)/scan.odb: build/$(lane)/scan.inputs
	$(call layout,$(lane),flow/scan.tcl,scan)

build/$(lane)/place.inputs: build/$(lane)/scan.odb flow/place.tcl flow/stitch.tcl flow/scan_enable.tcl flow/spares.tcl $(lane_settings) $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/$(lane)/place.odb: build/$(lane)/place.inputs
	$(call layout,$(lane),flow/place.tcl,place)

build/$(lane)/cts.inputs: build/$(lane)/place.odb flow/cts.tcl $(lane_settings) $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/$(lane)/cts.odb: build/$(lane)/cts.inputs
	$(call layout,$(lane),flow/cts.tcl,cts)

build/$(lane)/route.inputs: build/$(lane)/cts.odb flow/route.tcl $(lane_settings) $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/$(lane)/route.odb: build/$(lane)/route.inputs
	$(call layout,$(lane),flow/route.tcl,route)

build/$(lane)/eco.inputs: build/$(lane)/route.odb flow/eco.tcl $(lane_settings) $(common) FORCE
	$(stamp)
build/$(lane)/eco.odb: build/$(lane)/eco.inputs
	$(call layout,$(lane),flow/eco.tcl,eco)

build/$(lane)/final.inputs: build/$(lane)/eco.odb flow/finish.tcl flow/scan_enable_report.tcl $(lane_settings) $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/$(lane)/final.odb: build/$(lane)/final.inputs
	$(call layout,$(lane),flow/finish.tcl,finish)

# The bank has no layout of its own, so its cell stays empty in the GDS.
lane_gds_inputs := build/$(lane)/final.odb flow/merge_gds.py $(platform)/KLayout/asap7.lyt
build/$(lane)/final.gds: $(lane_gds_inputs)
	$(PYTHON_EXE) flow/merge_gds.py --def build/$(lane)/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(platform)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(bank_lef) \
	  --gds $(foreach vt,R L SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty $(bank) --out $@ > build/$(lane)/gds.log 2>&1 || { tail build/$(lane)/gds.log; false; }

# views
# The top is built and signed off against the routed lane's views alone. The placed lane's views, under
# their own folder, serve the early checks, which must not wait for the lane's back end.
build/$(lane)/views.inputs: build/$(lane)/final.odb flow/views.tcl $(lane_settings) $(lane_views_sdc) $(common) FORCE
	$(stamp)
build/$(lane)/$(lane)_SS.lib build/$(lane)/$(lane)_TT.lib build/$(lane)/$(lane)_FF.lib build/$(lane)/$(lane).lef &: build/$(lane)/views.inputs
	$(call layout,$(lane),flow/views.tcl,views_SS,VIEW_SDC=$(lane_views_sdc) CORNER=SS VIEW_STAGE=final VIEW_DIR=build/$(lane))
	$(call layout,$(lane),flow/views.tcl,views_TT,VIEW_SDC=$(lane_views_sdc) CORNER=TT VIEW_STAGE=final VIEW_DIR=build/$(lane))
	$(call layout,$(lane),flow/views.tcl,views_FF,VIEW_SDC=$(lane_views_sdc) CORNER=FF VIEW_STAGE=final VIEW_DIR=build/$(lane))

build/$(lane)/placed/views.inputs: build/$(lane)/place.odb flow/views.tcl $(lane_settings) $(lane_views_sdc) $(common) FORCE
	$(stamp)
build/$(lane)/placed/$(lane)_SS.lib build/$(lane)/placed/$(lane)_TT.lib build/$(lane)/placed/$(lane)_FF.lib build/$(lane)/placed/$(lane).lef &: build/$(lane)/placed/views.inputs
	$(call layout,$(lane),flow/views.tcl,placed/views_SS,VIEW_SDC=$(lane_views_sdc) CORNER=SS VIEW_STAGE=place VIEW_DIR=build/$(lane)/placed)
	$(call layout,$(lane),flow/views.tcl,placed/views_TT,VIEW_SDC=$(lane_views_sdc) CORNER=TT VIEW_STAGE=place VIEW_DIR=build/$(lane)/placed)
	$(call layout,$(lane),flow/views.tcl,placed/views_FF,VIEW_SDC=$(lane_views_sdc) CORNER=FF VIEW_STAGE=place VIEW_DIR=build/$(lane)/placed)

build/$(lane)/final.png: build/$(lane)/final.odb flow/picture.tcl
	PICTURE_DEF=build/$(lane)/final.def PICTURE_BANK=$(bank) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > build/$(lane)/picture.log 2>&1 || { tail build/$(lane)/picture.log; false; }
