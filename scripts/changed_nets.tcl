read_db $::env(LAYOUT)
set block [ord::get_db_block]

set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file

# wire length by segment centre lines, and via count
set length 0
set vias 0
set missing 0
set shape [odb::dbShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { incr missing; continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
    } else {
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      set length [expr {$length + max($width, $height) - min($width, $height)}]
    }
  }
}
puts [format "changed nets in %s: %d nets, %d not in the layout, wire %.1f um, %d vias" \
  $::env(LAYOUT) [llength $names] $missing [expr {$length / 1000.0}] $vias]
