# Synthesis puts clock gates behind the lane's own gate too.
lane_synth_settings := SYNTH_NESTED_GATES=1
build/vrf_lane/synth.inputs: $(lane_sources) $(lane_flow_sdc) $(common) FORCE
	$(call stamp_settings,$(lane_synth_settings))
build/vrf_lane/synth.v: build/vrf_lane/synth.inputs
	$(lane_synth_settings) $(call synthesize,vrf_lane,build/vrf_lane,$(lane_flow_sdc),$(lane_sources),$(bank_lib),$(bank_lef))

build/vrf_lane/floorplan.inputs: build/vrf_lane/synth.v flow/vrf_lane/floorplan.tcl flow/pin_table.tcl flow/pins/vrf_lane.tsv flow/vrf_lane/config.tcl $(lane_flow_sdc) $(common) FORCE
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

build/vrf_lane/place.inputs: build/vrf_lane/scan.odb flow/place.tcl flow/scan_enable.tcl flow/spares.tcl flow/vrf_lane/config.tcl $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/vrf_lane/place.odb: build/vrf_lane/place.inputs
	$(call layout,vrf_lane,flow/place.tcl,place)

build/vrf_lane/cts.inputs: build/vrf_lane/place.odb flow/cts.tcl flow/vrf_lane/config.tcl $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/vrf_lane/cts.odb: build/vrf_lane/cts.inputs
	$(call layout,vrf_lane,flow/cts.tcl,cts)

build/vrf_lane/route.inputs: build/vrf_lane/cts.odb flow/route.tcl flow/vrf_lane/config.tcl $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/vrf_lane/route.odb: build/vrf_lane/route.inputs
	$(call layout,vrf_lane,flow/route.tcl,route)

build/vrf_lane/eco.inputs: build/vrf_lane/route.odb flow/eco.tcl flow/vrf_lane/config.tcl $(common) FORCE
	$(stamp)
build/vrf_lane/eco.odb: build/vrf_lane/eco.inputs
	$(call layout,vrf_lane,flow/eco.tcl,eco)

build/vrf_lane/final.inputs: build/vrf_lane/eco.odb flow/finish.tcl flow/scan_enable_report.tcl flow/vrf_lane/config.tcl $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/vrf_lane/final.odb: build/vrf_lane/final.inputs
	$(call layout,vrf_lane,flow/finish.tcl,finish)

# The bank has no layout of its own, so its cell stays empty in the GDS.
lane_gds_inputs := build/vrf_lane/final.odb flow/merge_gds.py $(platform)/KLayout/asap7.lyt
build/vrf_lane/final.gds: $(lane_gds_inputs)
	$(PYTHON_EXE) flow/merge_gds.py --def build/vrf_lane/final.def --tech $(platform)/KLayout/asap7.lyt \
	  --lef $(platform)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(bank_lef) \
	  --gds $(foreach vt,R L SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty fakeregfile_64x64 --out $@ > build/vrf_lane/gds.log 2>&1 || { tail build/vrf_lane/gds.log; false; }

# views
# The top is built and signed off against the routed lane's views alone. The placed lane's views, under
# their own folder, serve the early checks, which must not wait for the lane's back end.
build/vrf_lane/views.inputs: build/vrf_lane/final.odb flow/views.tcl flow/vrf_lane/config.tcl $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/vrf_lane/vrf_lane_SS.lib build/vrf_lane/vrf_lane_TT.lib build/vrf_lane/vrf_lane_FF.lib build/vrf_lane/vrf_lane.lef &: build/vrf_lane/views.inputs
	$(call layout,vrf_lane,flow/views.tcl,views_SS,CORNER=SS VIEW_STAGE=final VIEW_DIR=build/vrf_lane)
	$(call layout,vrf_lane,flow/views.tcl,views_TT,CORNER=TT VIEW_STAGE=final VIEW_DIR=build/vrf_lane)
	$(call layout,vrf_lane,flow/views.tcl,views_FF,CORNER=FF VIEW_STAGE=final VIEW_DIR=build/vrf_lane)

build/vrf_lane/placed/views.inputs: build/vrf_lane/place.odb flow/views.tcl flow/vrf_lane/config.tcl $(lane_flow_sdc) $(common) FORCE
	$(stamp)
build/vrf_lane/placed/vrf_lane_SS.lib build/vrf_lane/placed/vrf_lane_TT.lib build/vrf_lane/placed/vrf_lane_FF.lib build/vrf_lane/placed/vrf_lane.lef &: build/vrf_lane/placed/views.inputs
	$(call layout,vrf_lane,flow/views.tcl,placed/views_SS,CORNER=SS VIEW_STAGE=place VIEW_DIR=build/vrf_lane/placed)
	$(call layout,vrf_lane,flow/views.tcl,placed/views_TT,CORNER=TT VIEW_STAGE=place VIEW_DIR=build/vrf_lane/placed)
	$(call layout,vrf_lane,flow/views.tcl,placed/views_FF,CORNER=FF VIEW_STAGE=place VIEW_DIR=build/vrf_lane/placed)

build/vrf_lane/final.png: build/vrf_lane/final.odb flow/picture.tcl
	PICTURE_DEF=build/vrf_lane/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > build/vrf_lane/picture.log 2>&1 || { tail build/vrf_lane/picture.log; false; }
