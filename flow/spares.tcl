# spare cells
# Each set is one cell of every kind in spare_set and a tie cell that holds all of their inputs low, the flop's
# clock included. The sets stand at the centres of equal tiles, no larger than spare_pitch, over every area of
# free rows, and their outputs stay open.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $spare_pitch pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]

set set_width 0
foreach master [concat [dict values $spare_set] $spare_tie] {
  incr set_width [[$db findMaster $master] getWidth]
}

# free stretches of a row, outside blockages and macros
set obstacles [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}

proc free_stretches {row} {
  set box [$row getBBox]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach shape $::obstacles {
    if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
    set next {}
    foreach stretch $stretches {
      lassign $stretch low high
      if {[$shape xMin] > $low} { lappend next [list $low [expr {min($high, [$shape xMin])}]] }
      if {[$shape xMax] < $high} { lappend next [list [expr {max($low, [$shape xMax])}] $high] }
    }
    set stretches $next
  }
  return $stretches
}

# areas: rows with the same free stretch, stacked
# A gap of up to one micron between rows, such as a bank's halo, does not split an area.
set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]]
set areas {}
foreach row $rows {
  set box [$row getBBox]
  foreach stretch [free_stretches $row] {
    lassign $stretch low high
    if {$high - $low < $set_width} continue
    set joined 0
    for {set index 0} {$index < [llength $areas]} {incr index} {
      lassign [lindex $areas $index] x0 y0 x1 y1
      if {$x0 == $low && $x1 == $high && [$box yMin] - $y1 <= $dbu} {
        lset areas $index [list $x0 $y0 $x1 [$box yMax]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend areas [list $low [$box yMin] $high [$box yMax]] }
  }
}

# set centres, one a tile
set centres {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set columns [expr {int(ceil(double($x1 - $x0) / $pitch_x))}]
  set tiers [expr {int(ceil(double($y1 - $y0) / $pitch_y))}]
  set tile_x [expr {double($x1 - $x0) / $columns}]
  set tile_y [expr {double($y1 - $y0) / $tiers}]
  puts [format "spares: area %.3f %.3f %.3f %.3f um, %d x %d tiles of %.2f x %.2f um" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    $columns $tiers [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}]]
  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {round($x0 + ($column + 0.5) * $tile_x)}] [expr {round($y0 + ($tier + 0.5) * $tile_y)}]]
    }
  }
}

# A set is named by its row and column among all centres of the level, counted from the south-west.
set xs [lsort -integer -unique [lmap centre $centres { lindex $centre 0 }]]
set ys [lsort -integer -unique [lmap centre $centres { lindex $centre 1 }]]

proc row_under {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  error "spares: no row under [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
}

# sets
# Every cell of a set goes into the row under its centre, side by side, and detailed placement makes room.
# All of them and the tie net are kept from repair. The flop may carry dont_touch too, because its clock pin is
# on the tie net and the tree builder never reaches it. A later change must clear dont_touch on a spare and on
# its tie net before it rewires them, since the database refuses the edit otherwise (ODB-0370, ODB-0372).
set plan [open $build/spares.tsv w]
puts $plan "row\tcolumn\tx\ty\tcells"
set cells 0
foreach centre $centres {
  lassign $centre x y
  set name spare_[lsearch -exact $ys $y]_[lsearch -exact $xs $x]
  set row [row_under $x $y]
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set left [expr {[$row_box xMin] + round(($x - $set_width / 2.0 - [$row_box xMin]) / $site) * $site}]
  set left [expr {min(max($left, [$row_box xMin]), [$row_box xMax] - $set_width)}]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  dict for {kind master} $spare_set {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { $iterm connect $low }
    }
    lappend members $inst
  }

  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  incr cells [expr {[llength $members] - 1}]
  puts $plan [format "%d\t%d\t%.3f\t%.3f\t%d" [lsearch -exact $ys $y] [lsearch -exact $xs $x] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $members] - 1}]]
}
close $plan
puts "spares: [llength $centres] sets, $cells spare cells and [llength $centres] ties"
