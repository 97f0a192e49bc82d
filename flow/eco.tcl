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

write_db $build/eco.odb
write_def $build/eco.def
