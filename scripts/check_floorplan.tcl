set level $::env(LEVEL)
set build $::env(BUILD)
set stage $::env(CHECK_STAGE)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$stage.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/$bank_master.lef
if {[string match dittany_vrf* $level]} { read_lef build/$lane_master/$lane_master.lef }
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {item state text} {
  puts [format "%-22s %-4s %s" $item $state $text]
  if {$state eq "FAIL"} { incr ::failures }
}
proc microns {value} { expr {double($value) / $::dbu} }
proc is_physical {inst} { string match TAPCELL* [[$inst getMaster] getName] }

# utilization at the start
if {$stage eq "scan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set percent [expr {100.0 * $used / $core_area}]
  if {[string match vrf_lane* $level]} {
    set state [expr {abs($percent - 100.0 * $utilization) <= 1.5 ? "PASS" : "FAIL"}]
    result utilization $state [format "%.1f%% of the core with scan flops, banks and taps (target %.0f%%)" $percent [expr {100.0 * $utilization}]]
  } else {
    result utilization PASS [format "%.1f%% of the core with lanes and taps (no target at the top)" $percent]
  }
}

# macros: inside the core, apart, fixed
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $bad] ? "FAIL" : "PASS"}] \
  [expr {[llength $bad] ? [lindex $bad 0] : "[llength $macros] macros inside the core, apart and fixed"}]

if {[string match vrf_lane* $level]} {
  set banks [lsearch -all -inline -glob -not [lmap inst $macros { expr {[[$inst getMaster] getName] eq $bank_master ? $inst : ""} }] ""]

  # banks: one column on the west edge, pins to the east
  set bad {}
  foreach bank $banks {
    if {[$bank getOrient] ne "MY"} { lappend bad "[$bank getName] is [$bank getOrient], not MY" }
    if {[[$bank getBBox] xMin] != [$core xMin]} { lappend bad "[$bank getName] is not on the west core edge" }
  }
  if {[llength $banks] != 4} { lappend bad "[llength $banks] banks, not 4" }
  result bank_orientation [expr {[llength $bad] ? "FAIL" : "PASS"}] \
    [expr {[llength $bad] ? [lindex $bad 0] : "4 banks on the west core edge, mirrored (MY), pins east"}]

  # keep-outs: no standard cell within the halo of a bank
  lassign $bank_halo halo_x halo_y
  set grow_x [expr {round($halo_x * $dbu) - 1}]
  set grow_y [expr {round($halo_y * $dbu) - 1}]
  set bad {}
  foreach bank $banks {
    set box [$bank getBBox]
    set x0 [expr {[$box xMin] - $grow_x}]
    set x1 [expr {[$box xMax] + $grow_x}]
    set y0 [expr {[$box yMin] - $grow_y}]
    set y1 [expr {[$box yMax] + $grow_y}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [is_physical $inst]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
        lappend bad "[$inst getName] within the keep-out of [$bank getName]"
      }
    }
  }
  result keep_outs [expr {[llength $bad] ? "FAIL" : "PASS"}] \
    [expr {[llength $bad] ? "[llength $bad] cells, first [lindex $bad 0]" : [format "no cell within %.2f um (x) and %.2f um (y) of a bank" $halo_x $halo_y]}]

  # pins on the spine-facing (east) edge
  set bad {}
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr count
    set box [$term getBBox]
    if {[$box xMax] != [$die xMax]} { lappend bad [$term getName] }
  }
  result pin_side [expr {[llength $bad] ? "FAIL" : "PASS"}] \
    [expr {[llength $bad] ? "[llength $bad] of $count pins off the east edge, first [lindex $bad 0]" : "$count pins on the east edge"}]
  set top_layer M5
} else {
  # lanes: 0 and 1 on the left (R0), 2 and 3 on the right (MY), 0 and 2 at the bottom
  set bad {}
  set boxes {}
  foreach {name side orientation} {u_lane0 left R0 u_lane1 left R0 u_lane2 right MY u_lane3 right MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend bad "$name missing"; continue }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ne $orientation} { lappend bad "$name is [$inst getOrient], not $orientation" }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($side eq "left") != ($middle < ([$die xMin] + [$die xMax]) / 2)} { lappend bad "$name not on the $side" }
  }
  if {![llength $bad]} {
    if {[lindex [dict get $boxes u_lane0] 1] >= [lindex [dict get $boxes u_lane1] 1]} { lappend bad "u_lane0 not below u_lane1" }
    if {[lindex [dict get $boxes u_lane2] 1] >= [lindex [dict get $boxes u_lane3] 1]} { lappend bad "u_lane2 not below u_lane3" }
    set spine_middle [expr {([lindex [dict get $boxes u_lane0] 2] + [lindex [dict get $boxes u_lane2] 0]) / 2.0}]
    set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs($spine_middle - $die_middle) > 0.06 * $dbu} { lappend bad "spine off the vertical centerline" }
  }
  result lane_placement [expr {[llength $bad] ? "FAIL" : "PASS"}] \
    [expr {[llength $bad] ? [lindex $bad 0] : "lanes 0/1 left (R0), 2/3 right (MY), spine on the centerline"}]

  # channels between stacked lanes
  if {[dict size $boxes] == 4} {
    set left_channel [microns [expr {[lindex [dict get $boxes u_lane1] 1] - [lindex [dict get $boxes u_lane0] 3]}]]
    set right_channel [microns [expr {[lindex [dict get $boxes u_lane3] 1] - [lindex [dict get $boxes u_lane2] 3]}]]
    set widest [expr {max($left_channel, $right_channel)}]
    result channels [expr {$widest <= 12.0 && min($left_channel, $right_channel) > 0 ? "PASS" : "FAIL"}] \
      [format "left %.2f um, right %.2f um (at most 12 um)" $left_channel $right_channel]
  } else {
    result channels FAIL "lanes missing"
  }

  # ports in the middle half of the south edge
  set low [expr {[$die xMin] + [$die dx] / 4.0}]
  set high [expr {[$die xMin] + 3.0 * [$die dx] / 4.0}]
  set bad {}
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr count
    set box [$term getBBox]
    if {[$box yMin] != [$die yMin] || [$box xMin] < $low || [$box xMax] > $high} { lappend bad [$term getName] }
  }
  result pin_side [expr {[llength $bad] ? "FAIL" : "PASS"}] \
    [expr {[llength $bad] ? "[llength $bad] of $count ports outside the middle half of the south edge, first [lindex $bad 0]" : "$count ports in the middle half of the south edge"}]
  set top_layer M7
}

# pins and outline as in release 1.3
# Every pin must have the layer, centre and size of its row in the level's pin table, a lane's x counted from
# the east edge. The top's die must be the configured outline.
set table_file flow/pins/$level.tsv
set table [open $table_file]
set rows {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] name layer x y width height
  if {$name eq "pin"} { set from_east [expr {$x eq "from_east"}]; continue }
  dict set rows $name [list $layer $x $y $width $height]
}
close $table
set bad {}
set count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr count
  set name [$term getName]
  if {![dict exists $rows $name]} { lappend bad "$name not in the table"; continue }
  lassign [dict get $rows $name] layer x y width height
  if {$from_east} { set x [expr {[microns [$die xMax]] - $x}] }
  set pins [$term getBPins]
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set found [list [[$box getTechLayer] getName] [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
    [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}] [microns [$box getDX]] [microns [$box getDY]]]
  set expected [list $layer $x $y $width $height]
  if {[llength $pins] != 1 || [lindex $found 0] ne $layer} { lappend bad "$name on [lindex $found 0], not $layer"; continue }
  foreach have [lrange $found 1 end] want [lrange $expected 1 end] {
    if {abs($have - $want) > 0.0005} {
      lappend bad [format "%s at (%.4f %.4f) size %.4f x %.4f, not (%.4f %.4f) size %.4f x %.4f" $name {*}[lrange $found 1 end] {*}[lrange $expected 1 end]]
      break
    }
  }
}
if {$count != [dict size $rows]} { lappend bad "$count pins, the table has [dict size $rows]" }
result pin_table [expr {[llength $bad] ? "FAIL" : "PASS"}] \
  [expr {[llength $bad] ? "[llength $bad] pins differ from $table_file, first [lindex $bad 0]" : "$count pins as in $table_file"}]
if {[string match dittany_vrf* $level]} {
  set size [list [microns [$die dx]] [microns [$die dy]]]
  set same [expr {abs([lindex $size 0] - [lindex $die_size 0]) < 0.0005 && abs([lindex $size 1] - [lindex $die_size 1]) < 0.0005}]
  result outline [expr {$same ? "PASS" : "FAIL"}] [format "die %.3f x %.3f um, configured %.3f x %.3f um" {*}$size {*}$die_size]
}

# routing layers: the flow's setting and the pins
set highest [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set bad {}
if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} { lappend bad "signal layers $signal_layers" }
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend bad "[$term getName] on [[$box getTechLayer] getName]" }
    }
  }
}
result routing_layers [expr {[llength $bad] ? "FAIL" : "PASS"}] \
  [expr {[llength $bad] ? [lindex $bad 0] : "signals on $signal_layers, pins at or below $top_layer"}]

# scan chains: every scan flop on a chain from scan_in[n] to scan_out[n], one clock domain each
# A flop's domain is the port that its clock comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input {A CLK} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# the scan pins that a net reaches through buffers and inverters
# These are the SI pins of scan flops, the scan inputs of lanes and the scan_out ports. Other loads, such as
# the functional fanout of a QN, end the search there.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { lappend loads [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> number]} {
        lappend loads [list lane $inst $number]
      } elseif {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $loads
}

# the cell or port behind a scan input, past buffers and inverters
proc scan_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "nothing" }
    foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "nothing" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return "[$inst getName] ([[$inst getMaster] getName] [[$driver getMTerm] getName])" }
    set net [[$inst findITerm A] getNet]
  }
  return "more than 64 buffers"
}

# scan flops and spare flops
# A spare is named spare_ROW_COLUMN_KIND and has the master that spare_set gives for that kind.
proc is_spare {inst} {
  if {![regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> kind] || ![dict exists $::spare_set $kind]} { return 0 }
  expr {[dict get $::spare_set $kind] eq [[$inst getMaster] getName]}
}
set scan_flops {}
set plain {}
set spares 0
set tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[is_spare $inst]} {
    incr spares
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[regexp {^(nothing|\S+ \(TIE)} [scan_driver [[$inst findITerm SI] getNet]]]} { incr tied }
  } else {
    lappend plain $inst
  }
}

if {![llength $scan_flops]} {
  result scan_chains FAIL "no scan flops"
} elseif {$stage eq "scan" && $tied == [llength $scan_flops]} {
  result scan_chains OPEN "$tied scan flops, none stitched yet (scan inputs tied), so chains are not judged"
} else {
  # chains, each followed from its scan_in port
  set chains {}
  set on_chain {}
  set lane_inputs {}
  set crossings 0
  set bad {}
  set numbers {}
  foreach term [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> number]} { lappend numbers $number }
  }
  foreach number [lsort -integer $numbers] {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set count 0
    set last ""
    set lanes {}
    set end ""
    set where "scan_in\[$number\]"
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend bad "chain $number [expr {[llength $loads] ? "forks" : "stops"}] after $where"
        break
      }
      lassign [lindex $loads 0] kind object lane_chain
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "lane"} {
        if {[dict exists $lane_inputs "[$object getName] $lane_chain"]} {
          lappend bad "chain $number runs into [$object getName] chain $lane_chain a second time"
          break
        }
        lappend lanes "[$object getName] chain $lane_chain"
        dict set lane_inputs "[$object getName] $lane_chain" $number
        set where "[$object getName] chain $lane_chain"
        set last ""
        set pin [$object findITerm "scan_out\[$lane_chain\]"]
        set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
        continue
      }
      if {[dict exists $on_chain $object]} {
        lappend bad "chain $number runs into [$object getName] of chain [dict get $on_chain $object]"
        break
      }
      dict set on_chain $object $number
      incr count
      set domain [clock_root [[$object findITerm CLK] getNet]]
      if {$last ne "" && $domain ne $last_domain} { incr crossings }
      set last $object
      set last_domain $domain
      set where [$object getName]
      set net [[$object findITerm QN] getNet]
    }
    if {$end eq "" && $net eq "NULL"} { lappend bad "chain $number is open after $where" }
    if {$end ne "" && $end ne "scan_out\[$number\]"} { lappend bad "chain $number ends at $end" }
    if {$count} { dict set chains $number $count }
    set path {}
    if {$count || ![llength $lanes]} { lappend path "$count flops" }
    if {[llength $lanes]} { lappend path "through [join $lanes {, }]" }
    puts "  chain $number: [join $path {, }], to [expr {$end eq "" ? "no port" : $end}]"
  }

  # scan inputs of lanes that no chain of the level reaches
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> lane_chain]} continue
      if {![dict exists $lane_inputs "[$inst getName] $lane_chain"]} { lappend bad "[$inst getName] chain $lane_chain on no chain of the level" }
    }
  }

  # flops on no chain, each with the driver of its scan input
  set off {}
  foreach flop $scan_flops {
    if {[dict exists $on_chain $flop]} continue
    lappend off $flop
    puts "  off the chains: [$flop getName] ([[$flop getMaster] getName]), SI from [scan_driver [[$flop findITerm SI] getNet]]"
  }
  foreach flop $plain { puts "  not a scan flop: [$flop getName] ([[$flop getMaster] getName])" }
  if {[llength $off]} { lappend bad "[llength $off] scan flops on no chain, first [[lindex $off 0] getName]" }
  if {[llength $plain]} { lappend bad "[llength $plain] flops neither scan flops nor spares, first [[lindex $plain 0] getName]" }
  if {$crossings} { lappend bad "$crossings links between clock domains" }

  set summary "[dict size $on_chain] of [llength $scan_flops] scan flops on [dict size $chains] chains"
  if {[dict size $chains]} { append summary " ([join [lmap {number count} $chains { expr {"$number: $count"} }] {, }])" }
  if {[dict size $lane_inputs]} { append summary ", [dict size $lane_inputs] lane chains" }
  append summary ", $spares spare flops off them, $crossings links between clock domains"
  if {[llength $bad]} {
    result scan_chains FAIL "[lindex $bad 0]; $summary"
    foreach fault [lrange $bad 1 end] { puts "  $fault" }
  } else {
    result scan_chains PASS $summary
  }
}

if {$failures} {
  puts "check_floorplan: $failures items FAIL"
  exit 1
}
puts "check_floorplan: no item fails"
