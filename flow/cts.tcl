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
    lappend macro_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# tree
clock_tree_synthesis -max_skew $clock_skew

# macro clock pins on a leaf buffer of their own
# Each macro gets a buffer fed from the parent net of the nearest leaf buffer and placed at its clock pins,
# so that it is clocked at the level of the registers around it. A leaf drives registers or clock gates.
proc middle {shape} {
  set box [$shape getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Only buffers reached from the macro's own clock net through buffers qualify, since a leaf behind one of the
# clock gates that synthesis put in would clock the macro by another register's enable.
proc leaf_buffers {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match ICG* $master]} { incr registers; continue }
      if {[string match BUF* $master] || [string match CLKBUF* $master]} {
        lappend leaves {*}[leaf_buffers [[$inst findITerm Y] getNet]]
      }
    }
  }
  if {$registers} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} { lappend leaves [$driver getInst] }
  }
  return $leaves
}
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
set macro_roots {}
foreach {pin root} $macro_clocks {
  dict lappend macro_pins [$pin getInst] $pin
  dict set macro_roots [$pin getInst] $root
}
dict for {macro pins} $macro_pins {
  lassign [middle [lindex $pins 0]] x y
  set best ""
  foreach buffer [leaf_buffers [$block findNet [dict get $macro_roots $macro]]] {
    lassign [middle $buffer] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf buffer on the clock net of [$macro getName]" }
  set name [string map {. _ \\ {} [ _ ] {}} [$macro getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  set macro_box [$macro getBBox]
  set side [expr {[$macro_box xMax] - $x < $x - [$macro_box xMin] ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * round($macro_clock_offset * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, beside %s, %.1f um away" [$macro getName] [$buffer getName] \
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
