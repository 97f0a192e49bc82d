# latency of the lane's own tree at the given clock slew, from a lane view
proc lane_tree_latency {slew {lib ""} {kind max}} {
  if {$lib eq ""} { set lib [lindex $::macro_libs 0] }
  set view [open $lib]
  set text [read $view]
  close $view
  set pattern [string map [list KIND $kind] {pin\("clk"\).*?KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([0-9.,]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "no ${kind}_clock_tree_path on the clk pin of $lib"
  }
  set values [split $values ,]
  if {$template eq "scalar"} { return [lindex $values 0] }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([0-9.,]+)"\)} $text -> slews]} {
    error "no index of $template in $lib"
  }
  set slews [split $slews ,]
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set low [lindex $slews $index-1]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}
}

# clock arrivals, late at the slow corner
# Lane registers count as their tap's arrival plus the lane's own tree from its view.
proc clock_report {file note} {
  set report [open $file w]
  puts $report "# $note"
  set lane_tree [lane_tree_latency [get_property [get_pins u_lane0/clk] slew_max_rise]]
  set taps {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    dict set taps $lane [get_property [get_pins $lane/clk] arrival_max_rise]
    puts $report [format "tap %-8s %7.1f ps" $lane [dict get $taps $lane]]
  }
  set tap_values [dict values $taps]
  set root_in [get_property [get_pins clk_root_buffer/A] arrival_max_rise]
  set root_out [get_property [get_pins clk_root_buffer/Y] arrival_max_rise]
  set tap_mean [expr {[tcl::mathop::+ {*}$tap_values] / 4.0}]
  puts $report [format "port to root   %7.1f ps (budget 80)" $root_in]
  puts $report [format "root           %7.1f ps (budget 40)" [expr {$root_out - $root_in}]]
  puts $report [format "H-tree         %7.1f ps (budget 70)" [expr {$tap_mean - $root_out}]]
  puts $report [format "tap spread     %7.1f ps" [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]]
  puts $report [format "lane tree      %7.1f ps (view)" $lane_tree]
  foreach clock {clk axi_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match u_lane* [get_full_name $pin]]} continue
      lappend values [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-8s %5d registers, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $values] $low $high $mean]
    if {$clock eq "clk"} {
      set low [tcl::mathfunc::min $low {*}[lmap tap $tap_values { expr {$tap + $lane_tree} }]]
      set high [tcl::mathfunc::max $high {*}[lmap tap $tap_values { expr {$tap + $lane_tree} }]]
      puts $report [format "clk      insertion with lanes %.1f to %.1f ps, skew %.1f ps (limit 100)" $low $high [expr {$high - $low}]]
    } else {
      puts $report [format "axi_clk  skew %.1f ps" [expr {$high - $low}]]
    }
  }
  close $report
}

# hold buffers against cell area, and the share of SLVT cells
proc cell_report {file} {
  set report [open $file w]
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set holds 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $report [format "standard cells %d, %.1f um2" $cells $area]
  puts $report [format "hold buffers %d, %.1f um2, %.1f%% of cell area (limit 10%%)" $holds $hold_area [expr {100 * $hold_area / $area}]]
  puts $report [format "SLVT cells %d, %.1f%% of cells (limit 35%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  close $report
}
