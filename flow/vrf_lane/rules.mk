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

