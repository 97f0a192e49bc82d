source flow/setup.tcl
read_db $build/eco.odb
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
read_constraints $sdc

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
source flow/scan_enable_report.tcl

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# port references measured on the extracted wires, first as the top's sign-off takes them, then as flat timing does
read_constraints [flat_reference_constraints $sdc {clk_outside 0 axi_outside 0}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
read_constraints $sdc
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
clock_report $build/final_clock.rpt "after routing, extracted wires"
cell_report $build/final_cells.rpt
