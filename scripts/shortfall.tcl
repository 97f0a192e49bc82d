set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set constraints $::env(FLAT_SDC)
set check [expr {[info exists ::env(SHORTFALL_CHECK)] ? $::env(SHORTFALL_CHECK) : ($corner eq "FF" ? "hold" : "setup")}]
if {$check ni {setup hold}} {
  puts "shortfall FAIL SHORTFALL_CHECK is $check, not setup or hold"
  exit 1
}
set kind [dict get {setup max hold min} $check]
set path_count [expr {[info exists ::env(SHORTFALL_PATHS)] ? $::env(SHORTFALL_PATHS) : 3}]

proc stop {text} {
  puts "shortfall FAIL $text"
  exit 1
}

# the flat design, as the flat check loads it
set more_inputs [list $constraints]
if {[catch {source scripts/flat_design.tcl} message]} { stop "the flat design could not be loaded: $message" }
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$bank_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$bank_master]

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

# every endpoint and every port timed
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  puts [string trim $unconstrained]
  stop "the constraints leave endpoints untimed"
}
with_output_to_variable undelayed { check_setup -verbose -no_input_delay -no_output_delay }
if {[string trim $undelayed] ne ""} {
  puts [string trim $undelayed]
  stop "the constraints leave ports without a delay"
}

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
foreach clock {clk axi_clk} {
  set spine_starts($clock) {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {![regexp {^u_lane\d/} [get_full_name $cell]]} { lappend spine_starts($clock) $cell }
  }
  if {![llength $spine_starts($clock)]} { stop "no spine register clocked by $clock" }
}

# port groups, by the name of the port without its bit
set port_groups {
  disp_in     input  {^(disp_valid|disp_instr)$}
  disp_ready  output {^disp_ready$}
  cmpl_out    output {^cmpl_}
  lsu_in      input  {^(lsu_ld_valid|lsu_ld_data|lsu_st_ready)$}
  lsu_out     output {^(lsu_ld_ready|lsu_st_valid|lsu_st_data)$}
  axi_in      input  {^s_axi_}
  axi_out     output {^s_axi_}
  rst_n       input  {^rst_n$}
  axi_rst_n   input  {^axi_rst_n$}
  scan_in     input  {^scan_in$}
  scan_out    output {^scan_out$}
}
set group_ports {}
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

# every timed endpoint by the class of its worst path
set every [find_timing_paths -path_delay $kind -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $every]} { stop "no timed path" }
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
  set path [lindex $item 1]
  set class [path_class $path]
  if {$class eq ""} {
    lappend unclassified "$end from [get_full_name [get_property $path startpoint]]"
  } else {
    dict incr endpoint_count $class
  }
}
# the endpoints of the spine by the clock that captures them, for the queries below
set spine_ends(clk) {}
set spine_ends(axi_clk) {}
foreach path $every {
  set end [get_full_name [get_property $path endpoint]]
  if {![string match */* $end] || [lane_of $end] ne ""} continue
  set clock [clock_name [get_property $path endpoint_clock]]
  if {[info exists spine_ends($clock)]} { dict set spine_end_pins($clock) $end [get_property $path endpoint] }
}
foreach clock {clk axi_clk} {
  if {[info exists spine_end_pins($clock)]} { set spine_ends($clock) [dict values $spine_end_pins($clock)] }
}

# each class as a query: from, to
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
  if {![dict exists $group_ports $group]} { stop "no port in the group $group" }
  lappend classes $group [list [expr {$want eq "input" ? "-from" : "-to"}] [dict get $group_ports $group]]
}
set link_classes {spine_to_lane lane_to_spine}
# Link paths that start or end at a bank are in the bank classes; these lines show them for the budget only.
# The link_through lines give the worst link paths through each group of lane pins, whatever their end.
set link_extra [list \
  link_in_banks  [list -from $spine_starts(clk) -to $banks] \
  link_out_banks [list -from $banks -to $spine_ends(clk)]]
foreach {name pattern direction} {clk_en clk_en in rst_n rst_n in ctl ctl_* in dn_data dn_data* in up_data up_data* out} {
  set pins [get_pins -quiet [lmap lane $lanes { string cat $lane/$pattern }]]
  if {![llength $pins]} { stop "no lane pin $pattern" }
  if {$direction eq "in"} {
    lappend link_extra link_through_$name [list -from $spine_starts(clk) -through $pins]
  } else {
    lappend link_extra link_through_$name [list -through $pins -to $spine_ends(clk)]
  }
}
proc is_extra {class} { string match link_* $class }
proc link_direction {class} {
  expr {$class in {spine_to_lane link_in_banks} || [regexp {^link_through_(clk_en|rst_n|ctl|dn_data)$} $class] ? "in" : "out"}
}

proc ps {value} { format %+.1f $value }
proc ui {seconds} { expr {$seconds * 1e12} }

# arrival at each point of a path (from the launch edge), the launch and capture clock arrivals and the check
proc path_figures {path} {
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set figures [dict create slack [get_property $path slack] arrival [ui [$path data_arrival_time]] \
    edge [ui [$path target_clk_time]] capture [ui [$path target_clk_delay]] margin [ui [$path margin]] \
    crpr [ui [$path check_crpr]] required [ui [$path data_required_time]] launch 0.0]
  if {[string match */* [get_full_name $start]]} {
    # a bank launches from its read clock
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    set read [lsearch -all -inline -glob [lmap pin $clock_pins { get_full_name $pin }] */rclk]
    if {[llength $read]} { set clock_pins [lmap pin $clock_pins { if {[get_full_name $pin] in $read} { set pin } else continue }] }
    if {[llength $clock_pins]} {
      dict set figures launch [get_property [lindex $clock_pins 0] \
        [expr {$::kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
  }
  set list {}
  foreach point $points {
    set pin [get_property $point pin]
    lappend list [list [get_full_name $pin] [get_property $point arrival] $pin]
  }
  dict set figures points $list
  # the launch edge, so that point arrivals can be set against the data arrival
  dict set figures launch_edge [expr {[dict get $figures arrival] - [lindex $list end 1]}]
  return $figures
}

# the largest steps of a path: cells by their output pin, wires by the pin that they reach
proc stages {figures {count 4}} {
  set steps {}
  set previous ""
  foreach point [dict get $figures points] {
    lassign $point pin arrival object
    if {$previous ne ""} {
      set direction [expr {[string match */* $pin] ? [get_property $object direction] : "port"}]
      if {$direction eq "output"} {
        set cell [get_cells -of_objects $object]
        set what "[get_property $cell ref_name] [get_full_name $cell]"
      } else {
        set what "wire to $pin"
      }
      lappend steps [list [expr {$arrival - $previous}] $what]
    }
    set previous $arrival
  }
  set steps [lsort -real -decreasing -index 0 $steps]
  join [lmap step [lrange $steps 0 [expr {$count - 1}]] { format "%.1f %s" {*}$step }] "; "
}

# for a link path: the time in the spine and in the lane, split where the path enters or leaves the lane
# (the wire between the levels counts to the spine, the setup time to the capturing side), with the launch and
# capture clock arrivals; lane + spine + skew + uncertainty = period - slack
proc link_parts {class figures} {
  set points [dict get $figures points]
  set launch [dict get $figures launch]
  set last [lindex $points end 1]
  set inside [lmap point $points { expr {[lane_of [lindex $point 0]] ne ""} }]
  if {[link_direction $class] eq "in"} {
    set at [lsearch $inside 1]
    if {$at < 0} { return {} }
    set boundary [lindex $points $at 1]
    set spine [expr {$boundary - $launch}]
    set lane [expr {$last - $boundary + [dict get $figures margin]}]
  } else {
    set at [lsearch $inside 0]
    if {$at <= 0} { return {} }
    incr at -1
    set boundary [lindex $points $at 1]
    set lane [expr {$boundary - $launch}]
    set spine [expr {$last - $boundary + [dict get $figures margin]}]
  }
  # required = edge + capture + crpr - uncertainty - setup
  set uncertainty [expr {[dict get $figures edge] + [dict get $figures capture] + [dict get $figures crpr] \
    - [dict get $figures margin] - [dict get $figures required]}]
  dict create lane $lane spine $spine skew [expr {$launch - [dict get $figures capture] - [dict get $figures crpr]}] \
    uncertainty $uncertainty period [expr {[dict get $figures edge] - [dict get $figures launch_edge]}] \
    pin [lindex $points $at 0] launch $launch capture [dict get $figures capture] setup [dict get $figures margin]
}

proc link_split {class figures} {
  set parts [link_parts $class $figures]
  if {![dict size $parts]} { return "" }
  dict with parts {
    format "lane %.1f spine %.1f skew %.1f uncertainty %.1f (sum %.1f of %.0f) at %s, launch clock %.1f capture clock %.1f setup %.1f" \
      $lane $spine $skew $uncertainty [expr {$lane + $spine + $skew + $uncertainty}] $period $pin $launch $capture $setup
  }
}

proc query {args} {
  if {[catch {find_timing_paths -path_delay $::kind {*}$args} paths]} { stop "a query could not be run: $paths" }
  return $paths
}

# worst paths of a class, the path of each endpoint in the class alone
proc class_paths {class spec count} {
  set found {}
  foreach path [query {*}$spec -sort_by_slack -group_path_count [expr {$count * 4}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[path_class $path] ne $class && ![is_extra $class]} continue
    lappend found [list [get_property $path slack] $path]
  }
  lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] { lindex $item 1 }
}

# endpoints under 0 in a class, with their registers by name (bits and lanes folded) on a line of their own
proc failing_endpoints {class spec} {
  set ends {}
  foreach path [query {*}$spec -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[path_class $path] eq $class} { dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack] }
  }
  if {[dict size $ends]} {
    set groups {}
    dict for {end slack} $ends {
      set name [regsub -all {\[\d+\]} [regsub {^u_lane\d/} $end {u_lane*/}] {[*]}]
      if {![dict exists $groups $name] || $slack < [lindex [dict get $groups $name] 1]} {
        dict set groups $name [list [expr {[dict exists $groups $name] ? [lindex [dict get $groups $name] 0] + 1 : 1}] $slack]
      } else {
        dict set groups $name [list [expr {[lindex [dict get $groups $name] 0] + 1}] [lindex [dict get $groups $name] 1]]
      }
    }
    set ranked [lsort -real -index 2 [lmap {name item} $groups { list $name {*}$item }]]
    puts "failing $class: [join [lmap item [lrange $ranked 0 7] { format "%s %d worst %+.1f" {*}$item }] {; }][expr {[llength $ranked] > 8 ? "; and [expr {[llength $ranked] - 8}] more groups" : ""}]"
  }
  dict size $ends
}

proc describe {class rank path} {
  set figures [path_figures $path]
  set line [format "path %s %d: %s to %s, slack %s ps, data arrival %.1f ps" $class $rank \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [ps [dict get $figures slack]] [dict get $figures arrival]]
  if {$::kind eq "max" && ($class in $::link_classes || [is_extra $class])} {
    set split [link_split $class $figures]
    if {$split eq ""} { stop "the link path $class $rank never enters a lane" }
    append line ", $split"
  }
  puts $line
  puts "stages $class $rank: [stages $figures]"
}

set where "at $corner with [file tail $constraints]"
puts "shortfall $check $where"
puts "endpoints: [dict size $worst_of] timed"
set summary {}
foreach {class spec} [concat $classes $link_extra] {
  set paths [class_paths $class $spec $path_count]
  set extra [is_extra $class]
  if {![llength $paths]} {
    if {$extra} { puts "class $class: no path"; continue }
    stop "class $class has no timed path $where"
  }
  set worst [get_property [lindex $paths 0] slack]
  set failing [expr {$extra ? "-" : [failing_endpoints $class $spec]}]
  set count [expr {$extra ? "-" : ([dict exists $endpoint_count $class] ? [dict get $endpoint_count $class] : 0)}]
  puts [format "class %s: %s endpoints, worst %s %s ps, %s endpoints under 0" $class $count $check [ps $worst] $failing]
  set rank 0
  foreach path $paths { describe $class [incr rank] $path }
  if {!$extra} { lappend summary [list $class $count $worst $failing] }
}

# lane link budget: over every link path (the worst to each endpoint), the largest lane and spine parts
if {$kind eq "max"} {
  foreach {name pattern direction} {clk_en clk_en in rst_n rst_n in ctl ctl_* in dn_data dn_data* in up_data up_data* out} {
    set pins [get_pins [lmap lane $lanes { string cat $lane/$pattern }]]
    set spec [expr {$direction eq "in" ? [list -from $spine_starts(clk) -through $pins] : [list -through $pins -to $spine_ends(clk)]}]
    set class [expr {$direction eq "in" ? "link_through_$name" : "link_through_up_data"}]
    set most {lane "" spine "" sum ""}
    set paths [query {*}$spec -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set figures [path_figures $path]
      set parts [link_parts $class $figures]
      if {![dict size $parts]} { stop "a link path through $pattern never enters a lane" }
      dict set parts sum [expr {[dict get $parts lane] + [dict get $parts spine] + [dict get $parts skew]}]
      dict set parts route "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      foreach key {lane spine sum} {
        if {[dict get $most $key] eq "" || [dict get $parts $key] > [dict get [dict get $most $key] $key]} { dict set most $key $parts }
      }
    }
    if {![llength $paths]} { stop "no link path through $pattern" }
    foreach key {lane spine sum} {
      dict with most $key {
        puts [format "link budget %s %s: largest %s %.1f ps over %d paths: lane %.1f spine %.1f skew %.1f (lane+spine+skew %.1f), %s" \
          $direction $name $key [dict get [dict get $most $key] $key] [llength $paths] $lane $spine $skew $sum $route]
      }
    }
  }
}

# the full report of the worst path of each class that fails
foreach {class spec} $classes {
  set paths [class_paths $class $spec 1]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
    puts "report $class"
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    if {[string match */* [get_full_name $start]]} { set start [get_cells -of_objects $start] }
    report_checks -path_delay $kind -from $start -to [get_property $path endpoint] \
      -digits 1 -fields {fanout cap slew}
  }
}

puts [format "%-16s %10s %12s %12s" class endpoints "worst ps" "under 0"]
foreach item $summary {
  lassign $item class count worst failing
  puts [format "%-16s %10s %12s %12s" $class $count [ps $worst] $failing]
}
puts [format "%-16s %10d" unclassified [llength $unclassified]]
set under {}
dict for {end item} $worst_of {
  if {[lindex $item 0] < 0} { dict incr under [path_class [lindex $item 1]] }
}
puts "endpoints under 0: [tcl::mathop::+ 0 {*}[dict values $under]] of [dict size $worst_of], by the class of their worst path:\
  [join [lmap {class count} $under { string cat $class " " $count }] {, }]"
if {[llength $unclassified]} {
  foreach line [lrange $unclassified 0 9] { puts "unclassified: $line" }
  stop "[llength $unclassified] endpoints fall into no class $where"
}
set sum [tcl::mathop::+ {*}[dict values $endpoint_count]]
if {$sum != [dict size $worst_of]} { stop "$sum endpoints classed of [dict size $worst_of]" }
puts "shortfall DONE $check $where: [dict size $worst_of] endpoints in [llength $summary] classes, none unclassified"
exit 0
