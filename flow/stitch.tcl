set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# the clock port that a net comes from, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {A CLK} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set next [$pin getNet] }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock gate that a clock net comes from, through buffers and inverters, or "" for a free clock.
proc clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# A snake through strips of the given width, taken from east to west, or west to east. Items are lists of
# x, y and the item itself.
proc snake {items strip westward} {
  set columns {}
  foreach item $items {
    lassign $item x y
    dict lappend columns [expr {int($x / $strip)}] $item
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} { set keys [lreverse $keys] }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    foreach entry $column { lappend order [lindex $entry 2] }
    set upward [expr {!$upward}]
  }
  return $order
}

proc located {flops} { lmap flop $flops { list {*}[center $flop] $flop } }

# Units of flops that share a clock gate, each at most scan_unit flops. A larger group is cut along a snake
# through its own flops, in strips as wide as the mean distance between them twice over.
proc gate_units {flops} {
  set groups {}
  foreach flop $flops { dict lappend groups [clock_gate [[$flop findITerm CLK] getNet]] $flop }
  set units {}
  dict for {gate members} $groups {
    if {[llength $members] <= $::scan_unit} {
      lappend units $members
      continue
    }
    set xs [lsort -integer [lmap flop $members { lindex [center $flop] 0 }]]
    set ys [lsort -integer [lmap flop $members { lindex [center $flop] 1 }]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set strip [expr {max(round($::scan_strip * $::dbu), round(2 * sqrt($area / [llength $members])))}]
    set order [snake [located $members] $strip 1]
    for {set first 0} {$first < [llength $order]} {incr first $::scan_unit} {
      lappend units [lrange $order $first [expr {$first + $::scan_unit - 1}]]
    }
  }
  return $units
}

proc unit_center {unit} {
  set x 0.0
  set y 0.0
  foreach flop $unit {
    lassign [center $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]
}

# units cut into parts of about equal flop count, in the order given
proc split_units {units parts} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set result [lrepeat $parts {}]
  set before 0
  foreach unit $units {
    set index [expr {min($parts - 1, int(($before + [llength $unit] / 2.0) * $parts / $total))}]
    lset result $index [concat [lindex $result $index] [list $unit]]
    incr before [llength $unit]
  }
  return $result
}

# flops of a unit, each next the nearest to the one before
proc unit_order {unit x y} {
  set order {}
  while {[llength $unit]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $unit {
      lassign [center $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $unit $best]
    lappend order $flop
    lassign [center $flop] x y
    set unit [lreplace $unit $best $best]
  }
  return $order
}

# flops by clock source
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
}
foreach source [dict keys $domains] {
  if {![dict exists $scan_chains $source]} {
    error "stitch: [llength [dict get $domains $source]] scan flops are clocked from '$source', which has no chains"
  }
}

# chains
# A domain's flops are taken in units that share a clock gate, so that most links join flops on one gated
# branch of the tree and need no hold delay in shift. The units are cut into horizontal bands of about equal
# flop count, one a chain. Each chain runs west through the lower half of its band and back east through the
# upper half, so that both of its ends lie on the east side, where the scan pins are.
set strip [expr {round($scan_strip * $dbu)}]
set unit_strip [expr {round($scan_unit_strip * $dbu)}]

# SDFH has only QN, so the bit that a flop holds in shift is the scan_in bit inverted once for each flop
# ahead of it. The report marks the flops that hold the complement.
set report [open $build/scan_chains.tsv w]
puts $report "chain\tposition\tinverted\tinstance"
dict for {source numbers} $scan_chains {
  if {![dict exists $domains $source]} { error "stitch: no scan flop is clocked from $source" }
  set units [lsort -real -index 1 [lmap unit [gate_units [dict get $domains $source]] { list {*}[unit_center $unit] $unit }]]
  set units [lmap entry $units { lindex $entry 2 }]
  set bands [split_units $units [llength $numbers]]
  for {set index 0} {$index < [llength $numbers]} {incr index} {
    set number [lindex $numbers $index]
    set band [lindex $bands $index]
    lassign [split_units $band 2] lower upper
    set unit_order [concat \
      [snake [lmap unit $lower { list {*}[unit_center $unit] $unit }] $unit_strip 1] \
      [snake [lmap unit $upper { list {*}[unit_center $unit] $unit }] $unit_strip 0]]
    set chain {}
    set port_box [[$block findBTerm "scan_in\[$number\]"] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]
    foreach unit $unit_order {
      set ordered [unit_order $unit $x $y]
      lappend chain {*}$ordered
      lassign [center [lindex $ordered end]] x y
    }
    if {[llength $chain] > $scan_chain_limit} {
      error "stitch: chain $number would hold [llength $chain] flops, more than $scan_chain_limit"
    }

    # head: scan_in through its own buffer
    set in_port [$block findBTerm "scan_in\[$number\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$number]
    set head_net [odb::dbNet_create $block scan_in_buffered_$number]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm Y] connect $head_net
    set port_box [$in_port getBBox]
    $buffer setLocation [expr {[$port_box xMin] - 4 * $dbu}] [$port_box yMin]
    $buffer setPlacementStatus PLACED

    # flops, each shifting from the QN of the one before
    set previous $head_net
    set position 0
    foreach flop $chain {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $report "$number\t$position\t[expr {$position % 2}]\t[string map {\\ {}} [$flop getName]]"
      incr position
    }

    # tail: the buffer that synthesis left before scan_out takes the last QN
    set out_port [$block findBTerm "scan_out\[$number\]"]
    set driver ""
    foreach iterm [[$out_port getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "stitch: scan_out\[$number\] is not driven by a buffer"
    }
    set pin [$driver findITerm A]
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $previous
    lassign [center [lindex $chain end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    if {[llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
    puts [format "stitch: chain %d from %s, %d flops" $number $source [llength $chain]]
  }
}
close $report

# The shared tie of the unstitched scan inputs now drives nothing.
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] > 1} { error "stitch: [expr {[llength [$net getITerms]] - 1}] scan inputs still tied" }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
