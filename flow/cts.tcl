source flow/setup.tcl
read_db $build/place.odb
read_corners
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock wires at the estimate of their own layer
set_wire_rc -clock -layer $clock_wire_layer

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, which would clock them well apart from the registers
# that talk to them. Their clock pins are taken off now and hung on the register tree after it is built.
set macro_clocks {}
if {![info exists tree_macro_pins]} { set tree_macro_pins {} }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tree_macro_pins $master]} continue
  foreach name [dict get $tree_macro_pins $master] {
    set pin [$inst findITerm $name]
    lappend macro_clocks $pin
    $pin disconnect
  }
}

# tree
clock_tree_synthesis -max_skew $clock_skew

# macro clock pins on a leaf buffer of their own
# Each macro gets a copy of the nearest leaf buffer, fed from the same parent net and placed at its clock
# pins, so that it is clocked at the level of the registers around it.
proc middle {shape} {
  set box [$shape getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers && $driver ne "" && [$driver findITerm A] ne "NULL"} { lappend leaf_buffers $driver }
}
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach pin $macro_clocks { dict lappend macro_pins [$pin getInst] $pin }
dict for {macro pins} $macro_pins {
  lassign [middle [lindex $pins 0]] x y
  set best ""
  foreach buffer $leaf_buffers {
    lassign [middle $buffer] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set name [string map {. _ \\ {} [ _ ] {}} [$macro getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  set macro_box [$macro getBBox]
  set side [expr {[$macro_box xMax] - $x < $x - [$macro_box xMin] ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * round($macro_clock_offset * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, a copy of %s, %.1f um away" [$macro getName] [$buffer getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# The scan paths get hold repair too, so scan_en is left free here. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# setup and hold repair
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_stage

write_db $build/cts.odb
write_def $build/cts.def
