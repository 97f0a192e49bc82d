source flow/setup.tcl
read_db $build/cts.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
repair_timing -setup -setup_margin $route_setup_margin
with_hold_cells { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 }
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/congestion.rpt
write_db $build/global_route.odb

# antennas
# The kit's technology LEF states no antenna rule and its library has no diode, so this only counts.
check_antennas

# detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/route_drc.rpt
check_antennas

# repair on extracted wires
with_hold_cells {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
}
global_connect

# reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage
detailed_route -check_only -output_drc $build/route_drc.rpt

write_db $build/route.odb
write_def $build/route.def
