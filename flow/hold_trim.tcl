source flow/dittany_vrf/reports.tcl

# constraints against the built tree, as the final stage reads them
read_constraints $sdc
set_propagated_clock [all_clocks]
with_output_to_variable first_update { report_worst_slack -max }
set ::clock_tree_built 1

# hold cells in the fan-out of the ports, each with the registers behind it
set block [ord::get_db_block]
proc trim_hold_cells {ports} {
  set block [ord::get_db_block]
  set cells {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[string match HB* [$master getName]]} { lappend cells [$inst getName] }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $cells
}

proc pin_delay {inst} {
  set delays {}
  foreach edge {rise fall} {
    set in [get_property [get_pins $inst/A] arrival_min_$edge]
    set out [get_property [get_pins $inst/Y] arrival_min_$edge]
    if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
  }
  if {![llength $delays]} { error "hold trim: no arrival at $inst" }
  tcl::mathfunc::max {*}$delays
}

set trim_guard 3.0
set trimmed 0
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

  # candidates: cells whose worst hold slack stays above the margin without them in both modes, one for
  # each register
  # A cell that the functional mode can spare may be what holds a path in the shift mode. Both modes count
  # the ports from the flat reference at each corner, since the top's own reference lies up to 30 ps later
  # than the flat mean at SS and 11 ps at FF, and one slack over both corners cannot carry both gaps.
  set cells [trim_hold_cells $hold_trim_ports]
  set spare {}
  set shift_reference [flat_reference_constraints $shift_sdc {clk_outside 0 axi_outside 0} shift_reference]
  foreach constraints [list $shift_reference [flat_reference_constraints $sdc]] {
    delete_clock -all
    read_constraints $constraints
    foreach name $cells {
      set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min] 0]
      if {$path eq ""} continue
      set excess [expr {[get_property $path slack] - [pin_delay $name] - $trim_guard - $hold_margin}]
      if {![dict exists $spare $name] || $excess < [dict get $spare $name]} { dict set spare $name $excess }
    }
  }
  puts "hold trim: round $round, [llength $cells] hold cells on the paths"
  set candidates {}
  foreach name $cells {
    if {![dict exists $spare $name]} continue
    set excess [dict get $spare $name]
    if {$excess >= 0} {
      array unset reached
      array set reached {}
      lappend candidates [list $excess $name [fanout_ends [[[$block findInst $name] findITerm Y] getNet] reached]]
    }
  }
  set used {}
  set picked {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate excess name registers
    if {[llength [lmap register $registers { if {[dict exists $used $register]} { set register } else { continue } }]]} continue
    foreach register $registers { dict set used $register 1 }
    lappend picked $name
    puts [format "hold trim: round %d, %s out, %.1f ps to spare" $round $name $excess]
  }
  if {![llength $picked]} break

  # out with them, and route the nets that they joined again
  global_route -start_incremental
  set touched {}
  foreach name $picked {
    foreach pin {A Y} { lappend touched [[[$block findInst $name] findITerm $pin] getNet] }
  }
  set touched [lmap net $touched { $net getName }]
  remove_buffers [get_cells $picked]
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/eco_trim_drc.rpt
  incr trimmed [llength $picked]
}
puts "hold trim: $trimmed hold cells taken out"
