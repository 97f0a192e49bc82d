source flow/setup.tcl
read_db $build/cts.odb
source flow/dittany_vrf/corners.tcl
source flow/dittany_vrf/reports.tcl
source $platform/setRC.tcl

# constraints against the built tree
# The first timing update warns of the lanes' models (STA-3792), which would stop the reading of the constraints
# that measure the tree. That update is made first, on the constraints as read before the tree, and its
# slack is not shown, since those port delays do not count from the tree.
read_constraints $sdc
set_propagated_clock [all_clocks]
with_output_to_variable first_update { report_worst_slack -max }
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# The port references are chosen once the wires are estimated, since they follow the clock arrivals.
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
read_constraints [flat_reference_constraints $sdc]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
with_hold_cells { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
clock_report $build/global_clock.rpt "after global routing, wires estimated from the global routes"
write_db $build/global_route.odb

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
write_db $build/route.odb
write_def $build/route.def
