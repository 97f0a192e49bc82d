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

# constraints without port drivers and without the scan pins' functional exceptions
# A driving cell on the clock port would be counted into every arc of the model, so the views are written without them.
# The functional mode takes the scan pins' setup out, but the top's shift mode times it through the same views,
# so the model keeps those arcs.
set source [open $sdc]
set text [read $source]
close $source
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_false_path -setup .*scan_}]
set views_sdc $view_dir/views_$corner.sdc
set target [open $views_sdc w]
puts $target [join $lines \n]
close $target
read_constraints $views_sdc

write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
