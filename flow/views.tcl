source flow/setup.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
read_db $build/$stage.odb

foreach lib [corner_libraries $lib_dir $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
source $platform/setRC.tcl

# wires
# A routed block is timed on its extracted wires and its own tree, a placed one on estimates and ideal clocks.
if {$stage eq "final"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# constraints of the views
# The lane's view constraints carry no port drivers and no false path on the scan pins' setup, so the model keeps
# the scan_in setup arcs that the top's shift mode times.
read_constraints $::env(VIEW_SDC)

write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
