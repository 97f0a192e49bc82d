set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set checks [expr {$corner eq "SS" ? {flat_timing_SS clock_skew tap_spread} : [list flat_timing_$corner]}]

proc verdict {name pass text} {
  puts "$name [expr {$pass ? "PASS" : "FAIL"}] $text"
}

proc stop {text} {
  foreach check $::checks { verdict $check 0 $text }
  exit 1
}

set constraints $::env(FLAT_SDC)
set more_inputs {}
source scripts/flat_design.tcl

# The top's constraints leave the banks out. They have a typical view only, so they are derated by 10%
# each way, as in the lane's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# every net that carries a load annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> reported listed partial]} {
  stop "report_parasitic_annotation could not be read"
}

# A driver whose net has no load, such as an unused full-adder output, needs no parasitics.
set unannotated 0
set idle 0
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $name]]
  }
  if {$pin eq ""} { stop "unannotated driver [string trim $name] not found in the design" }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $loads] + [llength $ports]} { incr unannotated } else { incr idle }
}
if {$unannotated + $idle != $reported} {
  stop "report_parasitic_annotation listed [expr {$unannotated + $idle}] of $reported unannotated drivers"
}
puts "annotation: $unannotated drivers with loads and no parasitics, $idle without loads, $partial partially annotated"

# slack
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

proc worst_path {kind} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { return [list "" "no path"] }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  list $slack "$from to $to"
}

proc failing_endpoints {kind} {
  llength [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
lassign [worst_path max] setup setup_path
lassign [worst_path min] hold hold_path
set setup_failing [failing_endpoints max]
set hold_failing [failing_endpoints min]

# failing hold paths by where they start
set starts {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path startpoint]]
  if {[get_ports -quiet $start] ne ""} {
    set kind "port [regsub {\[\d+\]$} $start {}]"
  } elseif {[regexp {^(u_lane\d)/} $start -> lane]} {
    set kind "registers of $lane"
  } else {
    set kind "registers of the top"
  }
  dict incr starts $kind
}
dict for {kind endpoints} $starts { puts "hold under 0 at $corner: $endpoints endpoints from $kind" }
if {$setup eq "" || $hold eq ""} {
  verdict flat_timing_$corner 0 "no timed path found"
  exit 1
}
set failures 0
if {$unannotated + $partial > 0} {
  incr failures
  set note ", $unannotated drivers without parasitics and $partial with some loads not annotated"
} else {
  set note ""
}
if {$corner eq "SS"} {
  set pass [expr {$setup >= 0 && $hold >= 0 && !$failures}]
  verdict flat_timing_SS $pass [format "setup WNS %+.1f ps (%s, %d endpoints under 0), hold WNS %+.1f ps (%s, %d endpoints under 0) at SS%s" \
    $setup $setup_path $setup_failing $hold $hold_path $hold_failing $note]
} else {
  set pass [expr {$hold >= 0 && !$failures}]
  verdict flat_timing_$corner $pass [format "hold WNS %+.1f ps (%s, %d endpoints under 0) at %s%s" \
    $hold $hold_path $hold_failing $corner $note]
}
if {!$pass} { incr failures }

if {$corner eq "SS"} {
  # clock arrival at every register of both levels, late
  foreach clock {clk axi_clk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set arrivals {}
    foreach pin $pins { lappend arrivals [get_property $pin arrival_max_rise] }
    if {![llength $arrivals]} {
      verdict clock_skew 0 "no register clocked by $clock"
      exit 1
    }
    set lane_count [llength [lsearch -all -glob [lmap pin $pins { get_full_name $pin }] u_lane*]]
    set low($clock) [tcl::mathfunc::min {*}$arrivals]
    set high($clock) [tcl::mathfunc::max {*}$arrivals]
    set count($clock) [llength $arrivals]
    puts [format "%s: %d register clock pins (%d in the lanes), arrival %.1f to %.1f ps" \
      $clock $count($clock) $lane_count $low($clock) $high($clock)]
  }
  set skew [expr {$high(clk) - $low(clk)}]
  set pass [expr {$skew <= 100.0 && $high(clk) <= 595.0}]
  verdict clock_skew $pass [format "clk skew %.1f ps (limit 100), insertion %.1f to %.1f ps (limit 595) over %d registers; axi_clk skew %.1f ps, insertion %.1f to %.1f ps over %d registers, at SS" \
    $skew $low(clk) $high(clk) $count(clk) [expr {$high(axi_clk) - $low(axi_clk)}] $low(axi_clk) $high(axi_clk) $count(axi_clk)]
  if {!$pass} { incr failures }

  # arrival at the lane clock pins
  # Hierarchical pins have no arrival of their own, so each lane is read at the first cell pins on its clock
  # net inside it. The lane layout and its wire from the pin are the same in all four.
  set taps {}
  foreach lane $lanes {
    set loads [get_pins -quiet -of_objects [get_nets $lane/clk] -filter "direction == input"]
    set loads [lsearch -all -inline -glob [lmap pin $loads { get_full_name $pin }] $lane/*]
    if {![llength $loads]} {
      verdict tap_spread 0 "no cell on the clock net inside $lane"
      exit 1
    }
    set arrival [tcl::mathfunc::min {*}[lmap pin $loads { get_property [get_pins $pin] arrival_max_rise }]]
    dict set taps $lane $arrival
    puts [format "tap %s %.1f ps at %s" $lane $arrival [join $loads {, }]]
  }
  set values [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set pass [expr {$spread <= 20.0}]
  verdict tap_spread $pass [format "spread %.1f ps (limit 20), arrivals %s ps at SS" $spread \
    [join [lmap value $values { format %.1f $value }] {, }]]
  if {!$pass} { incr failures }
}

exit [expr {$failures ? 1 : 0}]
