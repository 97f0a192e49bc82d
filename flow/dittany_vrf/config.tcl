set top dittany_vrf
set sdc constraints/dittany_vrf.func.sdc
set macro_libs [list build/vrf_lane/vrf_lane_SS.lib]
set macro_lefs [list build/vrf_lane/vrf_lane.lef]

# floorplan
set core_margin 0.54
set spine_width 40.0
set south_band 19.44
set channel 10.8
set north_margin 2.16
set lane_halo {1.08 5.4}
set tap_distance 25
set pin_layers {M3 M5}

# power grid
set rail_width 0.018
set strap_width 0.216
set strap_pitch 5.4
set strap_offset 2.7
set upper_width 1.6
set upper_pitch 21.6
set upper_offset 5.4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# endpoints allowed to stay unconstrained
# Each lane ties its scan outputs low until the chains are stitched, so its timing view has no arc to them.
set open_endpoints [list {scan_out\[[0-9]\]} {scan_out\[1[0-9]\]}]

# placement
set place_density 0.55
set setup_margin 0
