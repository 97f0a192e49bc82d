source flow/setup.tcl
set base $::env(BASE)
set out $::env(OUT)
set patch_list $::env(PATCH_LIST)
read_db $base/final.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# patch list
set spares {}
set connections {}
set table none
set file [open $patch_list]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    spare { set table spare; continue }
    instance { set table instance; continue }
  }
  if {$table eq "spare" && [llength $fields] == 4} {
    lappend spares [lrange $fields 0 2]
  } elseif {$table eq "instance" && [llength $fields] == 4} {
    lappend connections [lrange $fields 0 2]
  } else {
    error "$patch_list:$line_number: cannot read '$line'"
  }
}
close $file
puts "patch list: [llength $spares] spares, [llength $connections] connections"

# names with bus brackets are stored escaped
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

# spares taken
set taken {}
set sets {}
foreach spare $spares {
  lassign $spare name set distance
  if {![regexp "^spare_${set}_\[a-z0-9_\]+$" $name]} { error "$name is not a cell of set $set" }
  set inst [find_instance $name]
  if {![$inst isDoNotTouch]} { error "$name is not under dont_touch, so it is no free spare" }
  $inst setDoNotTouch 0
  dict set taken $name $distance
  if {$set ni $sets} { lappend sets $set }
}
foreach set $sets {
  set tie [$block findNet spare_${set}_low]
  if {$tie eq "NULL"} { error "set $set has no tie net" }
  $tie setDoNotTouch 0
}
puts "dont_touch cleared on [dict size $taken] spares and the tie nets of sets [join $sets {, }]"

# connections
# Only a taken spare or a cell outside the spares may be rewired. A net under dont_touch (a port's net) is
# released for the change and put back under it afterwards.
set changed {}
set released {}
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [find_instance $name]
  if {[string match spare_* $name] && ![dict exists $taken $name]} { error "$name is used but not listed as taken" }
  if {[$inst isDoNotTouch]} { error "$name is under dont_touch" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} { error "no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released $net
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} { error "[$old getName] on $name/$pin is under dont_touch" }
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name $net
}
foreach net $released { $net setDoNotTouch 1 }
foreach set $sets { [$block findNet spare_${set}_low] setDoNotTouch 1 }
puts "[dict size $changed] nets changed, dont_touch put back on [llength $released] port nets and the tie nets"

# every input of a taken spare is off its tie, unless the list keeps it there
set kept {}
foreach connection $connections {
  lassign $connection name pin net_name
  if {[string match spare_*_low $net_name]} { lappend kept $name/$pin }
}
foreach name [dict keys $taken] {
  set inst [find_instance $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$name/[[$iterm getMTerm] getName] is open" }
    if {[string match spare_*_low [$net getName]] && "$name/[[$iterm getMTerm] getName]" ni $kept} {
      error "$name/[[$iterm getMTerm] getName] is still on its tie"
    }
  }
}

# distances
# For a signal net, the farthest other cell or port on it. For a clock net, the nearest other register,
# which is how far the new branch reaches from the existing ones.
proc origin {inst} {
  return [$inst getLocation]
}
set mismatches 0
foreach name [dict keys $taken] {
  set inst [find_instance $name]
  lassign [origin $inst] x y
  set reach 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_*_low [$net getName]]} continue
    set clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    set distances {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$clock && [[$other getMTerm] getName] ne "CLK"} continue
      lassign [origin $other_inst] ox oy
      lappend distances [expr {(abs($ox - $x) + abs($oy - $y)) / 1000.0}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      if {$found} { lappend distances [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}] }
    }
    if {![llength $distances]} continue
    set net_reach [expr {$clock ? [tcl::mathfunc::min {*}$distances] : [tcl::mathfunc::max {*}$distances]}]
    set reach [expr {max($reach, $net_reach)}]
  }
  set listed [dict get $taken $name]
  set flag [expr {abs($reach - $listed) > 0.5 ? "  differs from the list" : ""}]
  if {$flag ne ""} { incr mismatches }
  puts [format "distance %-18s %6.1f um (list %s)%s" $name $reach $listed $flag]
}
if {[info exists ::env(DISTANCES_ONLY)]} { exit }
if {$mismatches} { error "$mismatches distances differ from $patch_list by more than 0.5 um" }

# routing of the changed nets
# Every cell stays where it is, so the nets lose their wires and are routed again around the rest.
global_route -start_incremental
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/metal_change_congestion.rpt
# A call that ends with violations left is followed by another, which goes on from its wires.
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
# From the third call on, the nets that the violations name lose their wires too and are routed again.
proc violation_nets {report} {
  set file [open $report]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  return [lmap name $nets { string range $name 4 end }]
}
for {set call 1} {$call <= 8} {incr call} {
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/metal_change_drc.rpt
  set violations [route_violations $out/metal_change_drc.rpt]
  puts "detailed routing call $call: $violations violations"
  if {!$violations} break
  if {$call >= 2} {
    set names [violation_nets $out/metal_change_drc.rpt]
    puts "routed again: [join $names {, }]"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set changed $name $net
    }
    global_route -end_incremental -congestion_report_file $out/metal_change_congestion.rpt
  }
}
if {$violations} { error "detailed routing left $violations violations" }
check_antennas -report_file $out/metal_change_antenna.rpt

# nets left without loads keep their drivers, which no cell may lose
foreach net [dict values $changed] {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {!$loads && ![llength [$net getBTerms]]} { puts "no load: [$net getName]" }
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
set report [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $report $name }
close $report

# timing on extracted wires
source flow/dittany_vrf/corners.tcl
source flow/dittany_vrf/reports.tcl
read_constraints $sdc
set_propagated_clock [all_clocks]
with_output_to_variable first_update { report_worst_slack -max }
set ::clock_tree_built 1
read_constraints $sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach name [dict keys $taken] {
  set inst [find_instance $name]
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} continue
  report_checks -path_delay max -to $name/D -format end
  report_checks -path_delay min -to $name/D -format end
  report_checks -path_delay max -from $name/CLK -format end
  report_checks -path_delay min -from $name/CLK -format end
}
foreach name {{u_spine.u_axi_regs.s_axi_rdata\[1\]$_DFFE_PP_} {u_spine.u_axi_regs.s_axi_rdata\[9\]$_DFFE_PP_}
  {u_spine.u_axi_regs.s_axi_rdata\[8\]$_DFFE_PP_}} {
  report_checks -path_delay min_max -to $name/D -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
clock_report $out/final_clock.rpt "after the metal change, extracted wires"
