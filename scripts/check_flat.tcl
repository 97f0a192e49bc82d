set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
if {$mode eq "func"} {
  set timing_check flat_timing_$corner
  set where "at $corner"
} else {
  set timing_check flat_timing_${mode}_$corner
  set where "at $corner in the $mode mode"
}
set checks [expr {$mode eq "func" && $corner eq "SS" ? [list $timing_check clock_skew tap_spread] : [list $timing_check]}]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$bank_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$bank_master]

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

proc worst_path {kind args} {
  lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 {*}$args] 0
}

proc slack_of {path} {
  if {$path eq ""} { return "" }
  expr {[get_property $path slack] * 1.0}
}

proc route_of {path} {
  if {$path eq ""} { return "no path" }
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

proc failing_endpoints {kind} {
  llength [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
set setup_worst [worst_path max]
set hold_worst [worst_path min]
set setup [slack_of $setup_worst]
set hold [slack_of $hold_worst]
set setup_path [route_of $setup_worst]
set hold_path [route_of $hold_worst]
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
dict for {kind endpoints} $starts { puts "hold under 0 $where: $endpoints endpoints from $kind" }
if {$setup eq "" || $hold eq ""} {
  verdict $timing_check 0 "no timed path found"
  exit 1
}
set failures 0
if {$unannotated + $partial > 0} {
  incr failures
  set note ", $unannotated drivers without parasitics and $partial with some loads not annotated"
} else {
  set note ""
}

# port delays of the shift mode
if {$mode eq "shift"} {
  with_output_to_variable unset_delays { check_setup -no_input_delay -no_output_delay -verbose }
  if {[string trim $unset_delays] ne ""} {
    puts $unset_delays
    incr failures
    set ports [lmap line [split $unset_delays \n] { if {[regexp {^\s+(\S+)$} $line -> port]} { set port } else continue }]
    append note ", ports without a delay: [join $ports {, }]"
  }
}

# scan chains across the lane boundary
# The lane's timing views are made in the functional mode, with scan_en held low. Here the chains are timed
# through the lane's own cells in the shift mode, so every lane scan input must be timed and a timed path must
# cross each lane scan pin.
if {$mode eq "shift"} {
  set kinds [expr {$corner eq "SS" ? {max min} : {min}}]
  set kind_names {max setup min hold}
  set scan_inputs [get_pins -quiet [lmap lane $lanes { string cat $lane/*/SI }]]
  set scan_flops [llength $scan_inputs]
  if {!$scan_flops} {
    incr failures
    append note ", no scan flop found in the lanes"
  }
  set counts {}
  foreach kind $kinds {
    set timed [llength [find_timing_paths -path_delay $kind -to $scan_inputs -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]]
    puts "lane scan flops with a timed scan input for [dict get $kind_names $kind] $where: $timed of $scan_flops"
    lappend counts "$timed of $scan_flops for [dict get $kind_names $kind]"
    if {$timed < $scan_flops} { incr failures }
  }

  set crossings {}
  foreach {direction label} {in "into the lanes" out "out of the lanes"} {
    set boundary [get_pins -quiet [lmap lane $lanes { string cat $lane/scan_$direction* }]]
    set uncrossed {}
    set worst {max "" min ""}
    foreach pin $boundary {
      foreach kind $kinds {
        set path [worst_path $kind -through $pin]
        if {$path eq ""} {
          lappend uncrossed [get_full_name $pin]
        } elseif {[dict get $worst $kind] eq "" || [slack_of $path] < [slack_of [dict get $worst $kind]]} {
          dict set worst $kind $path
        }
      }
    }
    set uncrossed [lsort -unique $uncrossed]
    set crossed [expr {[llength $boundary] - [llength $uncrossed]}]
    set figures [lmap kind $kinds {
      set path [dict get $worst $kind]
      if {$path eq ""} {
        string cat "no " [dict get $kind_names $kind] " path"
      } else {
        format "worst %s %+.1f ps from %s" [dict get $kind_names $kind] [slack_of $path] [route_of $path]
      }
    }]
    puts "scan chains $label $where: $crossed of [llength $boundary] lane scan pins crossed; [join $figures {; }]"
    foreach kind $kinds {
      if {[dict get $worst $kind] ne ""} { report_checks -path_delay $kind -through $boundary -digits 1 }
    }
    if {![llength $boundary]} {
      incr failures
      append note ", no lane scan pin $label"
    } elseif {[llength $uncrossed]} {
      incr failures
      set named [join [lrange $uncrossed 0 3] {, }]
      if {[llength $uncrossed] > 4} { append named " and [expr {[llength $uncrossed] - 4}] more" }
      append note ", no timed path $label through $named"
    }
    lappend crossings "$crossed of [llength $boundary] $label"
  }
  append note ", lane scan inputs timed [join $counts { and }], lane scan pins crossed [join $crossings { and }]"

  # scan_en into both levels
  # The mode holds scan_en high, so its own paths are timed here once the case is lifted, like the mode's
  # other ports of clk: a fifth of the shift period from the mean clock arrival.
  set reference [at_mean_arrival clk]
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$reference -max 2000 [get_ports scan_en]
  set_input_delay {*}$reference -min 0 [get_ports scan_en]
  set enable_sinks [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
  set figures {}
  foreach kind $kinds {
    set path [worst_path $kind -from [get_ports scan_en]]
    set reached [llength [find_timing_paths -path_delay $kind -from [get_ports scan_en] -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]]
    if {$path eq ""} {
      incr failures
      lappend figures "no [dict get $kind_names $kind] path"
      continue
    }
    if {[slack_of $path] < 0} { incr failures }
    lappend figures [format "%s %+.1f ps to %s over %d endpoints" [dict get $kind_names $kind] [slack_of $path] \
      [get_full_name [get_property $path endpoint]] $reached]
  }
  puts "scan_en $where: [llength $enable_sinks] scan enable pins of flops, [join $figures {; }]"
  append note ", scan_en [join $figures {, }]"
}

# hold between lane and spine registers
# Lane and spine clocks part at the H-tree root, so the derates act in full on the H-tree's long M6 and M7
# wires to the lane taps.
if {$mode eq "func" && $corner eq "FF"} {
  set lane_registers {}
  set spine_registers {}
  foreach register [all_registers -edge_triggered] {
    if {[regexp {^u_lane\d/} [get_full_name $register]]} {
      lappend lane_registers $register
    } else {
      lappend spine_registers $register
    }
  }
  foreach {from to label} [list $lane_registers $spine_registers "lane to spine registers" \
                               $spine_registers $lane_registers "spine to lane registers"] {
    set path [worst_path min -from $from -to $to]
    if {$path eq ""} {
      puts "hold from $label $where: no path"
      incr failures
      append note ", no hold path from $label"
      continue
    }
    set launch_cell [get_cells -of_objects [get_property $path startpoint]]
    set launch [get_pins -of_objects $launch_cell -filter "direction == input && is_clock"]
    set capture [get_property $path endpoint_clock_pin]
    puts [format "hold from %s %s: %+.1f ps from %s, clock arrival %.1f ps early at %s and %.1f ps late at %s" \
      $label $where [slack_of $path] [route_of $path] [get_property $launch arrival_min_rise] [get_full_name $launch] \
      [get_property $capture arrival_max_rise] [get_full_name $capture]]
    report_checks -path_delay min -from $from -to $to -digits 1
  }
}

if {$corner eq "SS"} {
  set pass [expr {$setup >= 0 && $hold >= 0 && !$failures}]
  verdict $timing_check $pass [format "setup WNS %+.1f ps (%s, %d endpoints under 0), hold WNS %+.1f ps (%s, %d endpoints under 0) %s%s" \
    $setup $setup_path $setup_failing $hold $hold_path $hold_failing $where $note]
} else {
  set pass [expr {$hold >= 0 && !$failures}]
  verdict $timing_check $pass [format "hold WNS %+.1f ps (%s, %d endpoints under 0) %s%s" \
    $hold $hold_path $hold_failing $where $note]
}
if {!$pass} { incr failures }

if {$mode eq "func" && $corner eq "SS"} {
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
