set top vrf_lane
set sdc constraints/vrf_lane.func.sdc
set macro_libs [list $lib_dir/fakeregfile_64x64.lib]
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]

# floorplan
set utilization 0.54
set core_margin 0.54
set bank_pitch 30.24
set bank_halo {2.16 0.27}
set hold_room {3.24 50}
set tap_distance 25
set pin_layer M4
set middle_pins 6.0

# power grid
set rail_width 0.018
set strap_width 0.216
set strap_pitch 5.4
set strap_offset 2.7

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# endpoints allowed to stay unconstrained
set open_endpoints {}

# placement
set place_density 0.62
set setup_margin 0
