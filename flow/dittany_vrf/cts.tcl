source flow/setup.tcl
read_db $build/htree.odb
source flow/dittany_vrf/corners.tcl
source flow/dittany_vrf/reports.tcl
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the nets behind a clock net's gates, with the number of gates above each
proc gated_nets {name depth} {
  set nets {}
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[[$inst findITerm GCLK] getNet] getName]
    lappend nets $net $depth {*}[gated_nets $net [expr {$depth + 1}]]
  }
  return $nets
}

# trees of the spine and of axi_clk below the H-tree's own nets
# The builder leaves a net behind a clock gate without a tree unless it is named. The gated trees are built
# from the deepest gates up, so that each tree is balanced against the delay behind the gates below it.
set roots {clk_spine axi_clk}
set levels {}
foreach root $roots {
  foreach {net depth} [gated_nets $root 1] { dict lappend levels $depth $net }
}
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  puts "cts: [llength [dict get $levels $depth]] nets behind $depth gates"
  clock_tree_synthesis -clk_nets [dict get $levels $depth] -root_buf $tree_buffer -buf_list $tree_buffers
}
clock_tree_synthesis -clk_nets $roots -root_buf $tree_buffer -buf_list $tree_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latency of the lanes' registers
set tap_arrivals [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} { get_property [get_pins $lane/clk] arrival_max_rise }]
set lane_tree [lane_tree_latency [get_property [get_pins u_lane0/clk] slew_max_rise]]
set target [expr {[tcl::mathop::+ {*}$tap_arrivals] / 4.0 + $lane_tree}]
puts [format "cts: lane tree %.1f ps, lane registers at %.1f ps" $lane_tree $target]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

# delay ahead of a tree until its registers' mean arrival reaches the lanes'
# Each cell goes between the tree's source and the cell before it. The loop stops within 10 ps of the target,
# about half the delay of one cell, and a last cell that takes the mean further past the target than it stood
# short comes out again: the 1.8 spine ended 13.1 ps late, which took the flat skew over its limit.
proc delay_tree {name pins load_pins location target} {
  set count 0
  set mean [mean_arrival $pins]
  while {$count < 40 && $target - $mean > 10.0} {
    set short [expr {$target - $mean}]
    set cell [insert_buffer -buffer_cell $::delay_cell -load_pins $load_pins -location $location \
      -buffer_name ${name}_delay -net_name ${name}_delayed]
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    if {$mean - $target > $short} {
      remove_buffers [get_cells [get_full_name $cell]]
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
      break
    }
    set load_pins [get_pins [get_full_name $cell]/A]
    incr count
  }
  puts [format "cts: %s registers at %.1f ps after %d delay cells, target %.1f ps" $name $mean $count $target]
}

# latency chains of the spine and of axi_clk
# The axi_clk chain stands 6 um in from the edge, because a crowd of its cells among the port buffers
# there left a router marker.
set spine_registers [lsearch -all -inline -not -glob \
  [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] { get_full_name $pin }] u_lane*]
set axi_registers [lmap pin [all_registers -clock axi_clk -edge_triggered -clock_pins] { get_full_name $pin }]
set root_box [[$block findInst clk_spine_buffer] getBBox]
delay_tree clk_spine [get_pins $spine_registers] [get_pins -of_objects [get_nets clk_spine] -filter "direction == input"] \
  [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]] $target
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
delay_tree axi_clk [get_pins $axi_registers] [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"] \
  [list [expr {[$port_box xMin] / double($dbu)}] 6.0] $target

# gates moved ahead of the spine's registers
# A port register that takes an input at a minimum delay of zero needs hold delay on every bit while it is
# clocked at the mean, because the early and late derates of the two clock paths count in full. Each gate
# listed is moved up its branch to the first net from which its registers come at or ahead of the spine's mean
# less the lead, and delay cells in front of its clock pin bring them back to within 10 ps of that.
proc gate_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [timing_pin $iterm]
    } elseif {[string match BUF* $master]} {
      lappend pins {*}[gate_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}
proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc net_arrival {net} {
  get_property [timing_pin [$net getFirstOutput]] arrival_max_rise
}
proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![info exists early_gates]} { set early_gates {} }
set spine_mean [mean_arrival [get_pins $spine_registers]]
foreach {name lead} $early_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "cts: no gate $name" }
  set pins [gate_clock_pins [[$gate findITerm GCLK] getNet]]
  if {![llength $pins]} { error "cts: gate $name clocks no register" }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set offset [expr {[mean_arrival $pins] - [net_arrival $net]}]
  set target [expr {$spine_mean - $lead}]
  while {[net_arrival $net] + $offset > $target && [$net getName] ne "clk_spine"} {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  estimate_parasitics -placement
  set count 0
  while {$count < 10 && $target - [mean_arrival $pins] > 10.0} {
    insert_buffer -buffer_cell $delay_cell -load_pins [timing_pin $clock_pin] -location [lmap value [center_of $gate] { expr {$value / double($dbu)} }] \
      -buffer_name early_gate_delay -net_name early_gate_delayed
    estimate_parasitics -placement
    incr count
  }
  puts [format "cts: %s on %s after %d delay cells, %d registers at %.1f ps for a target of %.1f (spine %.1f)" \
    $name [[$clock_pin getNet] getName] $count [llength $pins] [mean_arrival $pins] $target $spine_mean]
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints [flat_reference_constraints $sdc]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing repair
repair_timing -setup -setup_margin $setup_margin
with_hold_cells { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
report_cell_usage
clock_report $build/cts_clock.rpt "after the tree, wires estimated from placement"
cell_report $build/cts_cells.rpt

write_db $build/cts.odb
write_def $build/cts.def
