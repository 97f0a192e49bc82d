source flow/setup.tcl
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set name tap_arrival_$corner.rpt

proc view {file state text} {
  puts "view [file tail $file] $state $text"
  if {$state ne "OK"} { exit 1 }
}

# both levels, flat, with the parasitics of each level
foreach lib [corner_libraries $lib_dir $corner] { read_liberty $lib }
read_liberty $lib_dir/$bank_master.lib
read_verilog $handoff/${top}_flat.v
link_design $top
read_sdc $handoff/$top.func.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/${top}_$corner.spef
foreach lane $lanes { read_spef -path $lane $handoff/${lane_master}_$corner.spef }

# arrival at the lane clock pins
# A pin of the hierarchy has no arrival of its own, so each lane is read at the first cell pins on its clock
# net inside it. The tap buffer's output is given beside it.
set report [open $handoff/$name w]
puts $report "# arrival of clk at the four lane clock pins, $corner, late, flat netlist with extracted wires of both levels"
puts $report [format "%-8s %12s %12s  %s" lane "tap buffer" "lane pin" "read at"]
set arrivals {}
foreach lane $lanes {
  set index [string index $lane end]
  set buffer [get_property [get_pins clk_tap${index}_buffer/Y] arrival_max_rise]
  set loads [get_pins -quiet -of_objects [get_nets $lane/clk] -filter "direction == input"]
  set loads [lsearch -all -inline -glob [lmap pin $loads { get_full_name $pin }] $lane/*]
  if {![llength $loads]} { view $name FAIL "no cell on the clock net inside $lane" }
  set arrival [tcl::mathfunc::min {*}[lmap pin $loads { get_property [get_pins $pin] arrival_max_rise }]]
  lappend arrivals $arrival
  puts $report [format "%-8s %9.1f ps %9.1f ps  %s" $lane $buffer $arrival [join $loads {, }]]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set state [expr {$spread <= 20.0 ? "within" : "over"}]
puts $report [format "spread %.1f ps, %s the limit of 20 ps" $spread $state]
close $report
view $name OK [format "flat timing session at %s: taps %s ps, spread %.1f ps" $corner \
  [join [lmap value $arrivals { format %.1f $value }] {, }] $spread]
