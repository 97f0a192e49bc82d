source flow/setup.tcl
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corners {SS TT FF}

proc view {file state text} {
  puts "view [file tail $file] $state $text"
  if {$state ne "OK"} { exit 1 }
}

# libraries of the three corners, the banks by their typical view in each
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $lib_dir $corner] { read_liberty -corner $corner $lib }
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

# netlist
read_verilog $handoff/$top.v
link_design $top
set boxes [lmap cell [get_cells *] { if {[get_property $cell liberty_cell] ni {"" NULL}} continue; get_full_name $cell }]
if {[llength $boxes]} { view $top.v FAIL "[llength $boxes] cells in no Liberty file, first [lindex $boxes 0]" }
set banks [llength [get_cells -quiet -filter "ref_name == $bank_master" *]]
if {$banks != 4} { view $top.v FAIL "$banks banks, not 4" }
set cells [llength [get_cells *]]

# constraints
with_output_to_variable messages { read_sdc $handoff/$top.$mode.sdc }
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $messages]} { view $top.$mode.sdc FAIL "warnings on reading" }

# parasitics, one file a corner
foreach corner $corners { read_spef -corner $corner $handoff/${top}_$corner.spef }

# A driver whose net has no load, such as an unused full-adder output, needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> reported listed partial]} {
  view vrf_lane_SS.spef FAIL "report_parasitic_annotation could not be read"
}
set unannotated 0
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} { set pin [get_ports -quiet [string trim $name]] }
  set net [get_nets -quiet -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { incr unannotated }
}
if {$unannotated || $partial} {
  view vrf_lane_SS.spef FAIL "$unannotated drivers with loads and no parasitics, $partial partly annotated"
}

# one path a corner
set results {}
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -digits 1
  report_checks -path_delay min -scenes $corner -digits 1
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack]
  dict set results $corner [format "setup %+.1f, hold %+.1f ps" $setup $hold]
}

set session "lane timing session ($mode)"
if {$mode eq "func"} {
  view $top.v OK "$session: $cells cells with 4 banks linked"
  foreach corner $corners {
    view ${top}_$corner.spef OK "$session: every driver with loads annotated, [dict get $results $corner] at $corner"
  }
}
view $top.$mode.sdc OK "$session: read without warnings, [dict get $results SS] at SS"
