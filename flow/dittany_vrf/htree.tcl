source flow/setup.tcl
read_db $build/place.odb
foreach lib $libraries { read_liberty $lib }
set_dont_use $dont_use
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# A tree buffer goes on the row under the point, its middle as near the point as the sites allow.
proc place_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [$master getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $site) * $site}]
    set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
  error "htree: no row under $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# taps from the lanes' placement
# Each tap is the clock pin in the middle of a lane's spine-facing edge. The right lanes are the left ones
# mirrored, so a pin pair that is not level, or a spine that is off the middle, stops the script.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  set box [[$inst findITerm clk] getBBox]
  set pin_x($lane) [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y($lane) [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane_box($lane) [$inst getBBox]
}
foreach {left right} {u_lane0 u_lane2 u_lane1 u_lane3} {
  if {$pin_y($left) != $pin_y($right)} { error "htree: clock pins of $left and $right are not level" }
  if {$pin_x($left) + $pin_x($right) != [$die xMin] + [$die xMax]} { error "htree: $left and $right are not mirrored" }
}
set spine_x [expr {([$lane_box(u_lane0) xMax] + [$lane_box(u_lane2) xMin]) / 2}]
set lower_y $pin_y(u_lane0)
set upper_y $pin_y(u_lane1)
set root_y [expr {($lower_y + $upper_y) / 2}]
puts [format "htree: root at %.3f %.3f um, taps at %.3f and %.3f um" \
  [expr {$spine_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {$lower_y / double($dbu)}] [expr {$upper_y / double($dbu)}]]

# sinks of the clock port before the tree
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
    dict set lane_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend spine_pins $iterm
  }
}
if {[dict size $lane_pins] != 4} { error "htree: [dict size $lane_pins] lane clock pins on clk" }

# trunk from the port up the spine to the root
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [odb::dbNet_create $block clk_trunk]
set root [odb::dbNet_create $block clk_root]
place_buffer clk_port_buffer $tree_buffer $clock_net $trunk $spine_x [expr {[$port_box yMax] + $dbu}]
place_buffer clk_root_buffer $root_buffer $trunk $root $spine_x $root_y

# the H: a branch buffer on the centerline at each pair of lanes, and a tap buffer beside each lane pin
# The shape is the H-tree layout of the lecture notes on adders, parallel prefix and H-tree layout
# (section 2.4, Figure 12), with the root in the middle and one leaf for each lane.
# Every net of the H joins mirrored points on one straight line, so that the router can't lay its halves apart.
# Tap buffers stand tap_gap from the lane edge, the right ones at the mirror image of the left ones.
set tap_master [$db findMaster $tap_buffer]
set left_x [expr {[$lane_box(u_lane0) xMax] + round($tap_gap * $dbu) + [$tap_master getWidth] / 2}]
set right_x [expr {[$die xMin] + [$die xMax] - $left_x}]
foreach {side y left_lane right_lane} [list lower $lower_y u_lane0 u_lane2 upper $upper_y u_lane1 u_lane3] {
  set branch [odb::dbNet_create $block clk_branch_$side]
  place_buffer clk_branch_${side}_buffer $tree_buffer $root $branch $spine_x $y
  foreach {lane x} [list $left_lane $left_x $right_lane $right_x] {
    set index [string range $lane end end]
    set tap [odb::dbNet_create $block clk_tap$index]
    place_buffer clk_tap${index}_buffer $tap_buffer $branch $tap $x $y
    set pin [dict get $lane_pins $lane]
    $pin disconnect
    $pin connect $tap
  }
}

# the spine's own tap at the root, which its tree and the latency chain grow from
set spine_net [odb::dbNet_create $block clk_spine]
place_buffer clk_spine_buffer $tree_buffer $root $spine_net $spine_x [expr {$root_y - round(0.54 * $dbu)}]
foreach iterm $spine_pins {
  $iterm disconnect
  $iterm connect $spine_net
}

# double spacing on the trunk and the H
# The width table of M6 and M7 has no width between 0.032 and 0.16 um, and the router keeps wires of a wider
# rule at the least width (DRT-9973), so the rule doubles the spacing alone.
create_ndr -name clock_double -spacing *2
foreach net [list clk_trunk clk_root clk_branch_lower clk_branch_upper] { assign_ndr -ndr clock_double -net $net }

# the hand-built tree kept as built
# Repairs would otherwise buffer the trunk and resize the tree's cells, which breaks the mirror.
set tree_nets [list clk_trunk clk_root clk_branch_lower clk_branch_upper clk_tap0 clk_tap1 clk_tap2 clk_tap3 clk_spine]
foreach name $tree_nets { [$block findNet $name] setSigType CLOCK }
set_dont_touch [get_nets [lrange $tree_nets 0 end-1]]
set_dont_touch [get_cells {clk_port_buffer clk_root_buffer clk_branch_*_buffer clk_tap*_buffer clk_spine_buffer}]

detailed_placement
check_placement -verbose

# arrivals at the taps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
set report [open $build/tap_arrival.rpt w]
puts $report "# arrival of clk at the lane clock pins, slow corner, wires estimated from placement"
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set arrival [get_property [get_pins $lane/clk] arrival_max_rise]
  lappend arrivals $arrival
  puts $report [format "%-8s %7.1f ps" $lane $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $report [format "spread   %7.1f ps (limit 20)" $spread]
close $report
puts [format "htree: taps from %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]

write_db $build/htree.odb
write_def $build/htree.def
