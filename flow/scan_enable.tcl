# scan_en tree
# The sinks are split by position into groups, each behind a buffer at its centre, and those buffers again,
# until the port buffer can drive what is left. A partition's scan_en pin gets a buffer of its own beside it.
# The tree's nets are then kept out of repair, so that its depth stays as planned.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set trunk [[$port_buffer findITerm Y] getNet]
$port_buffer swapMaster [$db findMaster $scan_enable_trunk_cell]

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most limit items {x y iterm}, halved across their longer side
proc split_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

proc add_buffer {name cell x y loads} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch 1
  return $inst
}

# buffers that placement put in
# Timing-driven placement buffers the net like any other, so its buffers and inverter pairs are taken out
# first and their sinks moved back onto the port buffer's net.
proc collect_sinks {net inverted} {
  global removed sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend removed $inst
      collect_sinks [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
    } else {
      if {$inverted} { error "scan_en tree: [$inst getName] takes scan_en inverted" }
      lappend sinks $iterm
    }
  }
}
set removed {}
set sinks {}
collect_sinks $trunk 0
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en tree: [llength $removed] buffers of placement taken out"

# partition pins and cell sinks
set items {}
set partitions {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partitions $iterm
  } else {
    lappend items [list {*}[centre $iterm] $iterm]
  }
}
puts "scan_en tree: [llength $items] cell sinks, [llength $partitions] partition pins"

set next {}
foreach iterm $partitions {
  lassign [centre $iterm] x y
  set inst [add_buffer scan_enable_[[$iterm getInst] getName] $scan_enable_leaf_cell $x $y [list $iterm]]
  lappend next [list $x $y [$inst findITerm A]]
}

# leaves and branches
# A level may set a smaller fanout for the port buffer than for the branches, so that one buffer near the
# middle of the branches, and not the port buffer at the edge, drives the longest wires.
set trunk_fanout $scan_enable_branch_fanout
if {[info exists scan_enable_trunk_fanout]} { set trunk_fanout $scan_enable_trunk_fanout }
set level 0
set limit $scan_enable_leaf_fanout
set cell $scan_enable_leaf_cell
while {[llength $items] > $trunk_fanout} {
  incr level
  set index 0
  foreach group [split_groups $items $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set inst [add_buffer scan_enable_${level}_[incr index] $cell $x $y [lmap item $group { lindex $item 2 }]]
    lappend next [list $x $y [$inst findITerm A]]
  }
  puts "scan_en tree: level $level, $index buffers of $cell"
  set items $next
  set next {}
  set limit $scan_enable_branch_fanout
  set cell $scan_enable_branch_cell
}

# what is left hangs on the port buffer
foreach item [concat $items $next] {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $trunk
}
$trunk setDoNotTouch 1
global_connect
