source flow/setup.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# signal nets with wires below the lowest routing layer
# Such a wire can meet a cell pin beside its V0 cut (rule V0.M1.AUX.3). Each one found is routed again above it.
proc low_nets {} {
  set low_layer [[[ord::get_db_tech] findLayer $::route_bottom_layer] getRoutingLevel]
  set nets {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > 0 && $level < $low_layer} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

set nets [low_nets]
puts "eco: [llength $nets] nets with wires below $route_bottom_layer"
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/eco_drc.rpt
  set nets [low_nets]
  puts "eco: [llength $nets] nets with wires below $route_bottom_layer after routing them again"
  if {[llength $nets]} { error "eco: [[lindex $nets 0] getName] still has wires below $route_bottom_layer" }
}

# delay cells at named load pins
# A level may list load pins, each with a delay cell, for a hold miss that only flat timing shows after
# routing. The other cells are locked while the new ones are legalized, and only the nets that the new cells
# cut are routed again.
# A top that trims hold cells times both corners here, and a level that adds cells needs the slow one.
set hold_trim [expr {[info exists hold_trim_ports] && [llength $hold_trim_ports]}]
if {$hold_trim} {
  source flow/dittany_vrf/corners.tcl
} elseif {[info exists eco_hold_pins] && [llength $eco_hold_pins]} {
  foreach lib [corner_libraries $lib_dir SS] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
}

if {[info exists eco_hold_pins] && [llength $eco_hold_pins]} {
  unset_dont_use $hold_cells
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set touched {}
  set index 0
  foreach {pin cell} $eco_hold_pins {
    set load [get_pins $pin]
    if {$load eq ""} { error "eco: no pin $pin" }
    lappend touched [get_full_name [get_nets -of_objects $load]]
    incr index
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == output"]]]
    puts "eco: $cell ahead of $pin"
  }
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/eco_hold_drc.rpt
}

# hold cells that the extracted wires show to be more than the paths of the listed ports need
# The repair on global routes puts more hold delay on some short paths from these ports than the extracted
# wires show they need, and each picosecond of it at FF costs about two of setup at SS. A cell is taken out
# where the worst hold slack through it stays above the hold margin by its own delay and 3 ps, one cell for
# each register in a round, and the nets that it joined are routed again.
if {$hold_trim} { source flow/hold_trim.tcl }

write_db $build/eco.odb
write_def $build/eco.def
