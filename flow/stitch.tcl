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

# A snake through strips of the given width, taken from east to west, or west to east.
proc snake {flops strip westward} {
  set columns {}
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend columns [expr {int($x / $strip)}] [list $y $flop]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} { set keys [lreverse $keys] }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 0 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    foreach entry $column { lappend order [lindex $entry 1] }
    set upward [expr {!$upward}]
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
# A domain's flops are cut into horizontal bands of equal count, one a chain. Each chain runs west through
# the lower half of its band and back east through the upper half, so that both of its ends lie on the
# east side, where the scan pins are.
set strip [expr {round($scan_strip * $dbu)}]

# SDFH has only QN, so the bit that a flop holds in shift is the scan_in bit inverted once for each flop
# ahead of it. The report marks the flops that hold the complement.
set report [open $build/scan_chains.tsv w]
puts $report "chain\tposition\tinverted\tinstance"
dict for {source numbers} $scan_chains {
  if {![dict exists $domains $source]} { error "stitch: no scan flop is clocked from $source" }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
  }}} [dict get $domains $source]]
  set count [llength $flops]
  set chains [llength $numbers]
  for {set index 0} {$index < $chains} {incr index} {
    set number [lindex $numbers $index]
    set band [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
    if {[llength $band] > $scan_chain_limit} {
      error "stitch: chain $number would hold [llength $band] flops, more than $scan_chain_limit"
    }
    set half [expr {[llength $band] / 2}]
    set chain [concat [snake [lrange $band 0 $half-1] $strip 1] [snake [lrange $band $half end] $strip 0]]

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
