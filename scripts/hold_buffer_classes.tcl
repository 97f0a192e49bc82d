set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/vrf_lane/final.odb"}]
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {text} {
  puts "hold_buffer_classes FAIL $text"
  exit 1
}

# layout
# OpenROAD can't read the router's .odb, so it is given the DEF with the cell and bank views.
if {![file readable $layout]} { stop "can't read $layout" }
switch -- [file extension $layout] {
  .odb {
    if {[catch { read_db $layout } message]} { stop "$layout: $message" }
  }
  .def {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_64x64.lef
    if {[catch { read_def $layout } message]} { stop "$layout: $message" }
  }
  default { stop "$layout is neither .odb nor .def" }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "$layout holds no placed design" }
set dbu [$block getDbUnitsPerMicron]

proc name_of {object} { string map {\\ {}} [$object getName] }
proc area_of {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc is_hold {inst} { regexp {^hold\d+$} [name_of $inst] }
proc has_pin {inst pin} { expr {[[$inst getMaster] findMTerm $pin] ne "NULL"} }
proc is_gate {inst} { has_pin $inst GCLK }
proc is_flop {inst} {
  expr {![is_gate $inst] && [has_pin $inst CLK] && ([has_pin $inst D] || [has_pin $inst SI])}
}
proc is_logic {inst} { expr {![[$inst getMaster] isBlock] && ![is_flop $inst] && ![is_gate $inst]} }

# the register group a flop belongs to, its name without indices and the synthesis suffix
proc group_of {inst} {
  regsub -all {\[[0-9]+\]} [regsub {\$_.*$} [name_of $inst] {}] {} group
  return $group
}

# loads of a net, its driver left out
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

# what a clock gate clocks, through the tree's buffers and inverters
proc gate_sinks {inst} {
  set kinds {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend kinds "bank [[$iterm getMTerm] getName]"
      } elseif {[is_flop $load] || [is_gate $load]} {
        lappend kinds flops
      } elseif {[has_pin $load A] && [has_pin $load Y]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  lsort -unique $kinds
}

array set bank_pins {
  wdata_in {write data} waddr_in {write address} wen_in {write enable}
  raddr_in {read address} ren_in {read enable} wmask_in {write mask}
}

# the class of one endpoint pin, or "other" with its description
proc class_of {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[[0-9]+\]$} $pin {} bus
    if {[info exists ::bank_pins($bus)]} { return "bank $::bank_pins($bus)" }
  } elseif {[is_gate $inst] && $pin eq "ENA"} {
    switch -- [gate_sinks $inst] {
      flops { return "gate enable, flops" }
      {{bank rclk}} { return "gate enable, bank read port" }
      {{bank wclk}} { return "gate enable, bank write port" }
    }
  } elseif {[is_flop $inst] && $pin in {D SI}} {
    return "flop $pin, [group_of $inst]"
  }
  return [list other "[name_of $inst]/$pin ($master)"]
}

# classes that a logic cell reaches, for the list of class other
proc beyond {inst depth} {
  if {$depth > 6} { return {"more than 6 cells deep"} }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [loads_of [$output getNet]] {
      set load [$iterm getInst]
      set class [class_of $iterm]
      if {[lindex $class 0] ne "other"} {
        lappend found $class
      } elseif {[is_logic $load]} {
        lappend found {*}[beyond $load [expr {$depth + 1}]]
      } else {
        lappend found [lindex $class 1]
      }
    }
    if {[llength [[$output getNet] getBTerms]]} { lappend found "output ports" }
  }
  lsort -unique $found
}

# endpoints behind one buffer, through the hold buffers after it
proc endpoints {inst trail} {
  if {$inst in $trail} { stop "hold buffers in a loop at [name_of $inst]" }
  set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}
  }] ""]
  if {[llength $outputs] != 1} { stop "[name_of $inst] has [llength $outputs] signal outputs" }
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL"} { stop "output of [name_of $inst] is not connected" }
  set found {}
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend found {*}[endpoints $load [concat $trail $inst]]
    } else {
      set class [class_of $iterm]
      if {[lindex $class 0] eq "other" && [is_logic $load]} { lappend class [beyond $load 1] }
      lappend found $class
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { stop "[name_of $inst] drives input port [name_of $bterm]" }
    lappend found "output ports"
  }
  if {[llength $found] == 0} { stop "[name_of $inst] drives [name_of $net], which has no load" }
  return $found
}

# standard-cell area, as the cell check counts it
set cell_area 0.0
set named_hold 0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
  if {[string match hold* [name_of $inst]]} { incr named_hold }
  if {[is_hold $inst]} { lappend buffers $inst }
}
if {$named_hold && ![llength $buffers]} { stop "$named_hold cells are named hold* and none matches holdN" }
if {$named_hold != [llength $buffers]} {
  puts "note: [expr {$named_hold - [llength $buffers]}] cells named hold* are not holdN and are left out"
}
if {$cell_area == 0} { stop "$layout has no standard cells" }

# classes of every buffer
set members {}
set others {}
foreach inst $buffers {
  set classes {}
  foreach class [endpoints $inst {}] {
    if {[lindex $class 0] eq "other"} {
      lappend classes other
      set reached [lindex $class 2]
      dict lappend others [name_of $inst] [expr {[llength $reached] ? "[lindex $class 1], then [join $reached {, }]" : [lindex $class 1]}]
    } else {
      lappend classes $class
    }
  }
  foreach class [lsort -unique $classes] { dict lappend members $class $inst }
}

# table
array set class_count {}
foreach inst $buffers { set class_count($inst) 0 }
dict for {class list} $members { foreach inst $list { incr class_count($inst) } }
proc by_size {a b} {
  set order [expr {[llength [dict get $::members $b]] - [llength [dict get $::members $a]]}]
  expr {$order ? $order : [string compare $a $b]}
}
proc row {label list} {
  set area 0.0
  set shared 0
  foreach inst $list {
    set area [expr {$area + [area_of $inst]}]
    if {$::class_count($inst) > 1} { incr shared }
  }
  puts [format "%-54s %8d %7d %10.2f %6.2f%%" $label [llength $list] $shared $area [expr {100 * $area / $::cell_area}]]
}
puts [format "hold buffers of %s, %.1f um2 of standard cells" $layout $cell_area]
puts [format "%-54s %8s %7s %10s %7s" class buffers shared "area um2" share]
foreach {family prefix} {"bank inputs" "bank " "clock gate enables" "gate enable" "flop data inputs" "flop D," \
    "flop scan inputs" "flop SI," "output ports" "output ports" other other} {
  set classes [lsort -command by_size [lsearch -all -inline -glob [dict keys $members] "$prefix*"]]
  set list {}
  foreach class $classes { lappend list {*}[dict get $members $class] }
  row $family [lsort -unique $list]
  if {[llength $classes] == 1 && [lindex $classes 0] eq $family} continue
  foreach class $classes { row "  $class" [dict get $members $class] }
}
row "all hold buffers, each once" $buffers

# the endpoints of class other, by buffer
dict for {name pins} $others {
  puts "other: $name feeds [join [lsort -unique $pins] {, }]"
}
