source flow/setup.tcl
read_db $build/place.odb
read_corners
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock wires at the estimate of their own layer
set_wire_rc -clock -layer $clock_wire_layer

# bank port gates off the tree
# Each gate drives one port of a bank and nothing else. It is taken off the tree now and hung on the register
# tree after it is built, beside the port's clock pin, in place of a leaf buffer.
set port_gates {}
if {![info exists tree_port_gates]} { set tree_port_gates {} }
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach pattern $tree_port_gates { if {[string match $pattern $name]} { set matched 1 } }
  if {!$matched} continue
  $inst swapMaster [[ord::get_db] findMaster $port_gate_cell]
  set pin [$inst findITerm CLK]
  lappend port_gates $inst [[$pin getNet] getName]
  $pin disconnect
}

# tree
clock_tree_synthesis -max_skew $clock_skew

# leaf buffers and their parents
proc middle {shape} {
  set box [$shape getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Only buffers reached from the gate's own clock net through buffers qualify, since a leaf behind one of the
# clock gates that synthesis put in would clock the bank by another register's enable.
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

# bank port gates on the register tree
set port_pins {}
foreach {gate root} $port_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set port_pin ""
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getInst] isBlock]} { set port_pin $iterm }
  }
  if {$port_pin eq ""} { error "cts: [$gate getName] drives no macro pin" }
  lassign [middle $port_pin] x y
  set best ""
  foreach buffer [leaf_buffers [$block findNet $root]] {
    lassign [middle $buffer] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf buffer on the clock net of [$gate getName]" }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  set macro_box [[$port_pin getInst] getBBox]
  set side [expr {[$macro_box xMax] - $x < $x - [$macro_box xMin] ? 1 : -1}]
  $gate setLocation [expr {$x + $side * round($macro_clock_offset * $dbu)}] $y
  $gate setPlacementStatus PLACED
  dict set port_pins $gate $port_pin
}

# bank port gates at the flops' arrival less the lead
# Leaves sit at different depths, so each gate is moved up its leaf's branch to the net from which its port
# is clocked nearest the target. The gate's own delay is taken from its first net.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set total 0.0
foreach pin $flop_clocks { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
set flop_arrival [expr {$total / [llength $flop_clocks]}]
set target [expr {$flop_arrival - $bank_clock_lead}]
proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc net_arrival {net} {
  get_property [timing_pin [$net getFirstOutput]] arrival_max_rise
}
foreach {gate root} $port_gates {
  set port [timing_pin [dict get $port_pins $gate]]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set gate_delay [expr {[get_property $port arrival_max_rise] - [net_arrival $net]}]
  set best $net
  set best_error [expr {abs([net_arrival $net] + $gate_delay - $target)}]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    set error [expr {abs([net_arrival $net] + $gate_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
}
estimate_parasitics -placement
foreach {gate root} $port_gates {
  set port [timing_pin [dict get $port_pins $gate]]
  set arrival [get_property $port arrival_max_rise]
  if {abs($arrival - $target) > $bank_clock_window} {
    error [format "cts: [$gate getName] clocks its port at %.1f ps, outside %.1f +- %.1f" $arrival $target $bank_clock_window]
  }
  puts [format "cts: %s on %s, port clocked at %.1f ps for a target of %.1f (flops %.1f)" [$gate getName] \
    [[[$gate findITerm CLK] getNet] getName] [get_property $port arrival_max_rise] $target $flop_arrival]
}
detailed_placement

# port budgets against the built tree
read_constraints $sdc
estimate_parasitics -placement

# The scan paths get hold repair too, so scan_en is left free here. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# setup and hold repair
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
with_hold_cells { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 }
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_stage

write_db $build/cts.odb
write_def $build/cts.def
