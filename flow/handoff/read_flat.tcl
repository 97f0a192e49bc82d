source flow/setup.tcl
set handoff $::env(HANDOFF)

proc view {file state text} {
  puts "view [file tail $file] $state $text"
  if {$state ne "OK"} { exit 1 }
}

foreach lib [corner_libraries $lib_dir SS] { read_liberty $lib }
read_liberty $lib_dir/$bank_master.lib

read_verilog $handoff/${top}_flat.v
link_design $top

# A module that the file lacks is linked as an empty box, which has no Liberty cell.
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *]
set boxes [lmap cell $leaves { if {[get_property $cell liberty_cell] ni {"" NULL}} continue; get_full_name $cell }]
if {[llength $boxes]} { view ${top}_flat.v FAIL "[llength $boxes] cells in no Liberty file, first [lindex $boxes 0]" }

# both levels in one design
set lanes [get_cells -quiet u_lane*]
if {[llength $lanes] != 4} { view ${top}_flat.v FAIL "[llength $lanes] lanes" }
set in_lanes [llength [lsearch -all -glob [lmap cell $leaves { get_full_name $cell }] u_lane*/*]]
set banks [llength [get_cells -hierarchical -quiet -filter "ref_name == $bank_master" *]]
if {$banks != 16} { view ${top}_flat.v FAIL "$banks banks, not 16" }
view ${top}_flat.v OK "link_design $top with the SS cell libraries: [llength $leaves] cells, $in_lanes of them in the four lanes, 16 banks"
