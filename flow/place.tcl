source flow/setup.tcl
read_db $build/scan.odb
foreach lib $libraries { read_liberty $lib }
set_dont_use $dont_use
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# every endpoint constrained
# The only points allowed to stay open are those that the level's configuration lists, each with its reason.
with_output_to_variable setup_report { check_setup -verbose }
puts -nonewline $setup_report
set open_points {}
foreach line [split $setup_report \n] {
  if {![regexp {^\s+(\S+)$} $line -> point]} continue
  set allowed 0
  foreach pattern $open_endpoints { if {[string match $pattern $point]} { set allowed 1 } }
  if {!$allowed} { lappend open_points $point }
}
if {[llength $open_points]} {
  error "constraints: check_setup found [llength $open_points] unconstrained or unclocked points, first [lindex $open_points 0]"
}

# global placement
# scan_en is under case analysis, which buffer_ports passes by, so its buffer is put in by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_buffer -net_name scan_en_tree

# Later repairs removed three input buffers of the top, so the nets between ports and their buffers are kept.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk} || [string match scan_* [$bterm getName]]} continue
  $net setDoNotTouch 1
}
global_placement -timing_driven -routability_driven -density $place_density
write_db $build/global.odb

# scan chains by location
if {[info exists scan_chains]} { source flow/stitch.tcl }
source flow/scan_enable.tcl
source flow/spares.tcl

# electrical repair and legal places
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# spare sets held where they stand
# The lane's tree stage places its cells again where it finds the tracks crowded, which took its spare sets up
# to 40 um from their plan in 1.6.
if {[info exists lock_spares] && $lock_spares} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
report_cell_usage

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
