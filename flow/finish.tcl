source flow/setup.tcl
read_db $build/eco.odb
read_corners
source $platform/setRC.tcl

# fill
# Decap cells take the gaps first and plain fillers the rest, so that every row is closed.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# routing after fill
detailed_route -check_only -output_drc $build/final_drc.rpt
check_antennas

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $sdc
report_stage

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
source flow/scan_enable_report.tcl

# netlist without fill and taps, which have no logic view, for the top's gate-level simulation
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build/final_logic.v
