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

