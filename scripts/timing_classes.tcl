set corner $::env(CORNER)
set mode $::env(MODE)
set part timing_classes_${mode}_$corner

proc stop {text} {
  puts "$::part FAIL $text"
  exit 1
}

if {![dict exists {SS setup FF hold} $corner]} { stop "corner $corner is not SS or FF" }
set check [dict get {SS setup FF hold} $corner]
set kind [dict get {setup max hold min} $check]

# what each mode times
# Every class is timed for setup and for hold, but for the pairs of class and check listed as untimed.
set mode_table {
  func {
    untimed {scan_in setup scan_out setup}
    reason "The scan ports carry no data while scan_en is held low, so the functional constraints drop their setup and keep their hold."
  }
  func_1ghz {
    untimed {scan_in setup scan_out setup}
    reason "The same as func, with clk at 1.0 GHz."
  }
  shift {
    untimed {}
    reason "scan_en held high turns off only the SDFHx arcs that are conditioned on SE low, and the unconditional setup and hold arcs on D keep every functional path timed."
  }
}

# release targets of flat hold at FF in every mode, in ps
set hold_targets {lsu_ld_data 10.0 lsu_st_ready 10.0}
set hold_target_other 5.0

# the mode of this session
# Each mode is timed in a session of its own. After set_mode in a loaded session, the input delays of the second
# mode took a reference latency 3.0 ps later than a fresh load gave, which the port classes' hold took as slack.
if {![dict exists $mode_table $mode]} { stop "mode $mode is not in the table of modes" }
set untimed [dict get $mode_table $mode untimed]
set where "in the $mode mode at $corner"

# the flat design
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set constraints $::env(FLAT_SDC)
set more_inputs [list $constraints]
if {[catch {source scripts/flat_design.tcl} message]} { stop "the flat design could not be loaded: $message" }
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$bank_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$bank_master]
puts "mode $mode: [file tail $constraints], $check at $corner. [dict get $mode_table $mode reason]"

# every net that carries a load annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> reported listed partial]} {
  stop "report_parasitic_annotation could not be read"
}
set unannotated 0
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { stop "unannotated driver $name not found in the design" }
  set net [get_nets -quiet -of_objects $pin]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} { incr unannotated }
}
if {$unannotated + $partial} { stop "$unannotated drivers with loads have no parasitics and $partial are partly annotated" }
puts "annotation: every driver with loads annotated ($reported unannotated drivers without loads)"

# the parts of the design
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set banks [get_cells -quiet -hierarchical -filter "ref_name == $bank_master" *]
if {[llength $banks] != 16} { stop "[llength $banks] banks found, not 16" }
set bank_names {}
foreach cell $banks { dict set bank_names [get_full_name $cell] 1 }
set lane_cells {}
foreach lane $lanes {
  foreach cell [get_cells $lane/*] {
    if {![dict exists $bank_names [get_full_name $cell]]} { lappend lane_cells $cell }
  }
}

# port groups, by the name of the port without its bit
set port_groups {
  disp_in       input  {^(disp_valid|disp_instr)$}
  disp_ready    output {^disp_ready$}
  cmpl_out      output {^cmpl_}
  lsu_ld_valid  input  {^lsu_ld_valid$}
  lsu_ld_data   input  {^lsu_ld_data$}
  lsu_st_ready  input  {^lsu_st_ready$}
  lsu_out       output {^(lsu_ld_ready|lsu_st_valid|lsu_st_data)$}
  axi_in        input  {^s_axi_}
  axi_out       output {^s_axi_}
  rst_n         input  {^rst_n$}
  axi_rst_n     input  {^axi_rst_n$}
  scan_in       input  {^scan_in$}
  scan_out      output {^scan_out$}
}
set group_ports {}
set port_group {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk axi_clk scan_en}} continue
  set base [regsub {\[\d+\]$} $name {}]
  set found ""
  foreach {group want pattern} $port_groups {
    if {$direction eq $want && [regexp $pattern $base]} { set found $group; break }
  }
  if {$found eq ""} { stop "port $name ($direction) is in no port group" }
  dict lappend group_ports $found $port
  dict set port_group $name $found
}
foreach {group want pattern} $port_groups {
  if {![dict exists $group_ports $group]} { stop "no port in the group $group" }
}

# The class of a path, from its startpoint, endpoint and their clocks. Ports come first, then the banks.
proc instance_of {name} { regsub {/[^/]+$} $name {} }
proc pick {map key} { expr {[dict exists $map $key] ? [dict get $map $key] : ""} }
proc lane_of {name} { expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : ""} }
proc classify {start end start_clock end_clock} {
  set start_port [expr {![string match */* $start]}]
  set end_port [expr {![string match */* $end]}]
  if {$start_port && $end_port} { return "" }
  if {$start_port} { return [pick $::port_group $start] }
  if {$end_port} { return [pick $::port_group $end] }
  if {[dict exists $::bank_names [instance_of $end]]} { return bank_in }
  if {[dict exists $::bank_names [instance_of $start]]} { return bank_out }
  set from [lane_of $start]
  set to [lane_of $end]
  if {$from ne "" && $to ne ""} { return [expr {$from eq $to ? "lane_internal" : ""}] }
  if {$from ne ""} {
    if {$start_clock ne "clk"} { return "" }
    return [pick {clk lane_to_spine axi_clk clk_to_axi} $end_clock]
  }
  if {$to ne ""} {
    if {$end_clock ne "clk"} { return "" }
    return [pick {clk spine_to_lane axi_clk axi_to_clk} $start_clock]
  }
  return [pick {clk,clk spine_internal axi_clk,axi_clk axi_internal clk,axi_clk clk_to_axi axi_clk,clk axi_to_clk} \
    $start_clock,$end_clock]
}

proc clock_name {clock} { expr {$clock eq "" ? "none" : [get_name $clock]} }
proc path_class {path} {
  classify [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]
}
proc route_of {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
proc ps {value} { format %+.1f $value }

proc query {args} {
  if {[catch {find_timing_paths -path_delay $::kind {*}$args} paths]} { stop "a query could not be run: $paths" }
  return $paths
}

# worst paths of a class, with the path of each endpoint in the class alone
proc class_paths {class spec count} {
  set found {}
  foreach path [query {*}$spec -sort_by_slack -group_path_count [expr {$count * 20}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[path_class $path] ne $class} continue
    lappend found [list [get_property $path slack] $path]
  }
  lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] { lindex $item 1 }
}

# endpoints under 0 in a class, folded by register name over bits and lanes
proc failing_endpoints {class spec} {
  set ends {}
  foreach path [query {*}$spec -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[path_class $path] eq $class} { dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack] }
  }
  set groups {}
  dict for {end slack} $ends {
    set name [regsub -all {\[\d+\]} [regsub {^u_lane\d/} $end {u_lane*/}] {[*]}]
    set count [expr {[dict exists $groups $name] ? [lindex [dict get $groups $name] 0] + 1 : 1}]
    set worst [expr {[dict exists $groups $name] ? min($slack, [lindex [dict get $groups $name] 1]) : $slack}]
    dict set groups $name [list $count $worst]
  }
  if {[dict size $groups]} {
    set ranked [lsort -real -index 2 [lmap {name item} $groups { list $name {*}$item }]]
    puts "failing $::mode $class: [join [lmap item [lrange $ranked 0 7] { format "%s %d worst %+.1f" {*}$item }] {; }]"
  }
  dict size $ends
}

proc target_of {class} {
  expr {[dict exists $::hold_targets $class] ? [dict get $::hold_targets $class] : $::hold_target_other}
}

set failures {}
set missed {}

# every endpoint and every port timed
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  puts [string trim $unconstrained]
  stop "the constraints leave endpoints untimed $where"
}
with_output_to_variable undelayed { check_setup -verbose -no_input_delay -no_output_delay }
if {[string trim $undelayed] ne ""} {
  puts [string trim $undelayed]
  stop "the constraints leave ports without a delay $where"
}

# every timed endpoint by the class of its worst path
set every [query -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $every]} { stop "no timed path $where" }
set worst_of {}
foreach path $every {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst_of $end] || $slack < [lindex [dict get $worst_of $end] 0]} {
    dict set worst_of $end [list $slack $path]
  }
}
set unclassified {}
set endpoint_count {}
dict for {end item} $worst_of {
  set class [path_class [lindex $item 1]]
  if {$class eq ""} {
    lappend unclassified "$end from [get_full_name [get_property [lindex $item 1] startpoint]]"
  } else {
    dict incr endpoint_count $class
  }
}
foreach line [lrange $unclassified 0 9] { puts "unclassified $mode: $line" }
if {[llength $unclassified]} { lappend failures "[llength $unclassified] endpoints in no class $where" }

# registers of the spine, by clock
foreach clock {clk axi_clk} {
  set spine_starts($clock) {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {![regexp {^u_lane\d/} [get_full_name $cell]]} { lappend spine_starts($clock) $cell }
  }
  if {![llength $spine_starts($clock)]} { stop "no spine register clocked by $clock $where" }
  set spine_end_pins($clock) {}
}
foreach path $every {
  set end [get_full_name [get_property $path endpoint]]
  if {![string match */* $end] || [lane_of $end] ne ""} continue
  set clock [clock_name [get_property $path endpoint_clock]]
  if {[info exists spine_end_pins($clock)]} { dict set spine_end_pins($clock) $end [get_property $path endpoint] }
}
foreach clock {clk axi_clk} { set spine_ends($clock) [dict values $spine_end_pins($clock)] }

# each class as a query
set classes [list \
  lane_internal  [list -from $lane_cells -to $lane_cells] \
  spine_internal [list -from $spine_starts(clk) -to $spine_ends(clk)] \
  spine_to_lane  [list -from $spine_starts(clk) -to $lane_cells] \
  lane_to_spine  [list -from $lane_cells -to $spine_ends(clk)] \
  axi_internal   [list -from $spine_starts(axi_clk) -to $spine_ends(axi_clk)] \
  clk_to_axi     [list -from [concat $spine_starts(clk) $lane_cells] -to $spine_ends(axi_clk)] \
  axi_to_clk     [list -from $spine_starts(axi_clk) -to [concat $spine_ends(clk) $lane_cells]] \
  bank_in        [list -to $banks] \
  bank_out       [list -from $banks]]
foreach {group want pattern} $port_groups {
  lappend classes $group [list [expr {$want eq "input" ? "-from" : "-to"}] [dict get $group_ports $group]]
}

set rows {}
set worst_class ""
set timed_count 0
set untimed_seen {}
foreach {class spec} $classes {
  set count [expr {[dict exists $endpoint_count $class] ? [dict get $endpoint_count $class] : 0}]
  set side [expr {[lindex $spec 0] eq "-to" && [llength $spec] == 2 ? "to" : "from"}]

  # Untimed is asked of the timer: any constrained path of the query, whatever its class, is a timed one.
  if {[dict exists $untimed $class] && $check in [dict get $untimed $class]} {
    set paths [query {*}$spec -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts "class $mode $class: $check timed, [ps [get_property $path slack]] ps from [route_of $path], expected untimed"
      lappend failures "$check $side $class timed $where ([route_of $path], [ps [get_property $path slack]] ps), which the table of modes calls untimed"
      lappend rows [list $class untimed $count "timed" "-" "-"]
    } else {
      puts "class $mode $class: $check untimed, as the table of modes expects"
      lappend untimed_seen $class
      lappend rows [list $class untimed - - - -]
    }
    continue
  }

  set paths [class_paths $class $spec 1]
  if {![llength $paths]} {
    puts "class $mode $class: no timed $check path, expected timed"
    lappend failures "class $class has no timed $check path $where"
    lappend rows [list $class timed $count "none" "-" "-"]
    continue
  }
  incr timed_count
  set path [lindex $paths 0]
  set worst [get_property $path slack]
  if {$worst_class eq "" || $worst < [lindex $worst_class 1]} { set worst_class [list $class $worst] }
  set under 0
  if {$worst < 0} {
    set under [failing_endpoints $class $spec]
    lappend failures "class $class $check [ps $worst] ps $where ($under endpoints under 0)"
    puts "report $mode $class"
    set start [get_property $path startpoint]
    if {[string match */* [get_full_name $start]]} { set start [get_cells -of_objects $start] }
    report_checks -path_delay $kind -from $start -to [get_property $path endpoint] -digits 1 -fields {fanout cap slew}
  }
  set target -
  if {$check eq "hold"} {
    set floor [target_of $class]
    set met [expr {$worst >= $floor}]
    set target "[expr {$met ? "met" : "missed"}] [ps $floor]"
    puts [format "target %s %s: flat hold at FF %s ps, target %s ps, %s" $mode $class [ps $worst] [ps $floor] \
      [expr {$met ? "met" : "missed"}]]
    if {!$met} { lappend missed "$class [ps $worst] of [ps $floor] ps" }
  }
  puts [format "class %s %s: %d endpoints, worst %s %s ps from %s" $mode $class $count $check [ps $worst] [route_of $path]]
  lappend rows [list $class timed $count [ps $worst] $under $target]
}

puts "table $mode, $check at $corner, from [file tail $constraints]"
puts [format "table %-14s %-9s %9s %10s %8s  %s" class expected endpoints "worst ps" "under 0" target]
foreach row $rows { puts [format "table %-14s %-9s %9s %10s %8s  %s" {*}$row] }
puts [format "table %-14s %-9s %9d" unclassified - [llength $unclassified]]
set sum [tcl::mathop::+ 0 {*}[dict values $endpoint_count]]
if {$sum + [llength $unclassified] != [dict size $worst_of]} {
  lappend failures "$sum endpoints classed of [dict size $worst_of] $where"
}
set worst_text [expr {$worst_class eq "" ? "none" : "[ps [lindex $worst_class 1]] ps ([lindex $worst_class 0])"}]
set text [format "%d classes timed, worst %s %s, %s untimed as expected, over %d endpoints %s" \
  $timed_count $check $worst_text [expr {[llength $untimed_seen] ? "[join $untimed_seen " and "] $check" : "none"}] \
  [dict size $worst_of] $where]
if {[llength $missed]} {
  append text ", hold targets missed: [join $missed {, }]"
} elseif {$check eq "hold"} {
  append text ", hold targets met"
}
if {[llength $failures]} {
  puts "$part FAIL [join $failures {; }]; $text"
  exit 1
}
puts "$part PASS $text"
exit 0
