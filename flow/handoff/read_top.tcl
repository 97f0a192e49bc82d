source flow/setup.tcl
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corners {SS TT FF}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc view {file state text} {
  puts "view [file tail $file] $state $text"
  if {$state ne "OK"} { exit 1 }
}

# abstracts
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $handoff/$lane_master.lef

# libraries of the three corners, the lane by its own views
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $lib_dir $corner] { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $handoff/${lane_master}_$corner.lib
}

# netlist
read_verilog $handoff/$top.v
link_design $top
set found [lmap lane $lanes { if {[get_cells -quiet $lane] eq ""} continue; set lane }]
if {[llength $found] != 4} { view $top.v FAIL "links with [llength $found] of the four lanes" }
set cells [llength [get_cells *]]

# the lane abstract against its timing views
# The right pair is placed mirrored about the vertical axis (FN), which a placer allows only under SYMMETRY Y.
set master [[ord::get_db] findMaster $lane_master]
if {$master eq "NULL"} { view $lane_master.lef FAIL "no macro $lane_master" }
if {![$master getSymmetryY]} { view $lane_master.lef FAIL "no SYMMETRY Y, so the mirrored lanes can't be placed" }
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins [lmap pin [get_lib_pins $lane_master/*] { get_name $pin }]
set lef_only [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
set lib_only [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
if {[llength $lef_only] || [llength $lib_only]} {
  view $lane_master.lef FAIL "pins differ from the Liberty view: [llength $lef_only] only in the LEF, [llength $lib_only] only in the Liberty"
}
set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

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
  view dittany_vrf_SS.spef FAIL "report_parasitic_annotation could not be read"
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
  view dittany_vrf_SS.spef FAIL "$unannotated drivers with loads and no parasitics, $partial partly annotated"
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

set session "top timing session ($mode)"
if {$mode eq "func"} {
  view $lane_master.lef OK "$session: macro $size, SYMMETRY Y, [llength $lef_pins] signal pins as in the Liberty views, supply [join $supply_pins {, }]"
  foreach corner $corners {
    view ${lane_master}_$corner.lib OK "$session: 4 lanes linked, [dict get $results $corner] at $corner"
  }
  view $top.v OK "$session: $cells cells with 4 lanes linked from the lane views"
  foreach corner $corners {
    view ${top}_$corner.spef OK "$session: every driver with loads annotated at $corner"
  }
}
view $top.$mode.sdc OK "$session: read without warnings, [dict get $results SS] at SS"

# port budgets of the lane in its four placements, in each mode
# Each lane pin is traced to the registers or ports behind it, and its worst slack at SS (setup) and FF (hold)
# is taken from the lane's own views, which carry the budgets of the lane's own constraints. In the functional
# modes the scan pins have no setup check, and their setup shows as untimed.
set registers {}
foreach pin [concat [all_registers -clock_pins] [all_registers -data_pins]] { dict set registers [get_full_name $pin] 1 }

proc source_of {pins kind} {
  set kinds {}
  foreach pin $pins {
    if {$kind eq "in"} {
      set ends [get_fanin -to $pin -startpoints_only -flat -trace_arcs all]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat -trace_arcs all]
    }
    foreach end $ends {
      set name [get_full_name $end]
      if {[get_ports -quiet $name] ne ""} {
        dict incr kinds "port [regsub {\[\d+\]$} $name {}]"
      } elseif {[dict exists $::registers $name]} {
        dict incr kinds "spine registers"
      } else {
        dict incr kinds "other ($name)"
      }
    }
  }
  join [lmap {kind count} $kinds { set kind }] ", "
}

proc worst {kind corner pins} {
  set side [expr {$kind eq "in" ? "-to" : "-through"}]
  set paths [find_timing_paths $side $pins -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "untimed" }
  format %+.1f [get_property [lindex $paths 0] slack]
}

set groups [list \
  in "ctl_*, dn_data" {ctl_* dn_data*} \
  in "clk_en, rst_n" {clk_en rst_n} \
  in "scan_in" {scan_in*} \
  in "scan_en" {scan_en} \
  out "up_data" {up_data*} \
  out "scan_out" {scan_out*}]
set budgets [string map {func budgets shift budgets_shift} $mode].rpt
set report [open $handoff/$budgets w]
puts $report "# port budgets of $lane_master in the top, from the lane views and $top.$mode.sdc with extracted wires"
puts $report "# slack in ps: setup at SS, hold at FF"
puts $report [format "%-8s %-4s %-16s %-22s %8s %8s" lane side pins "driven from / driving" setup hold]
foreach lane $lanes {
  foreach {kind label patterns} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $lane/ $pattern }]]
    puts $report [format "%-8s %-4s %-16s %-22s %8s %8s" $lane $kind $label [source_of $pins $kind] \
      [worst $kind SS $pins] [worst $kind FF $pins]]
  }
}
close $report
view $budgets OK "$session: every lane pin traced and timed in the four placements"
