set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
source flow/$level/config.tcl

# cell libraries of one corner, all three thresholds
proc corner_libraries {lib_dir corner} {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libraries
}

# the flow times the slow corner
set libraries [corner_libraries $lib_dir SS]
lappend libraries {*}$macro_libs

# cells that no step may add
# The scan flops and clock gates come in by their own steps, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# hold repair with the delay cells
# The list above bars every cell named *xp*, the hold buffers HB1xp67 to HB4xp67 among them. Hold repair alone
# may use them, because they give more delay for their area than any buffer.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A level may list input ports in hold_branch_ports. The nets of their fan-out that lead to more than one
# register are left alone during hold repair, so that the delay for their short paths goes on each register's
# own branch and not on the trunk that every path from the port shares.
proc with_hold_cells {script} {
  unset_dont_use $::hold_cells
  set trunk {}
  if {[info exists ::hold_branch_ports]} {
    set trunk [shared_fanout_nets $::hold_branch_ports]
    puts "hold repair leaves [llength $trunk] shared nets of $::hold_branch_ports alone"
    if {[llength $trunk]} { set_dont_touch $trunk }
  }
  uplevel 1 $script
  if {[llength $trunk]} { unset_dont_touch $trunk }
  set_dont_use $::dont_use
}

# registers and blocks that a net reaches through logic, by name, memoized in the array ends
proc fanout_ends {net ends_name} {
  upvar 1 $ends_name ends
  set name [$net getName]
  if {[info exists ends($name)]} { return $ends($name) }
  set ends($name) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend found {*}[fanout_ends [$output getNet] ends]
    }
  }
  set ends($name) [lsort -unique $found]
  return $ends($name)
}

proc shared_fanout_nets {ports} {
  set block [ord::get_db_block]
  array set ends {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    fanout_ends [$bterm getNet] ends
  }
  # A net that a register takes directly stays open to repair, since a cell for that register alone would
  # cut the net.
  set shared {}
  foreach name [array names ends] {
    if {[llength $ends($name)] < 2} continue
    set direct 0
    foreach iterm [[$block findNet $name] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} { set direct 1 }
    }
    if {!$direct} { lappend shared $name }
  }
  return [lsort $shared]
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# constraints that name nothing stop the run
# After the tree the constraints time the design as they are read, and the fast libraries' third group of
# XOR and XNOR arcs (STA-1122), which the timer passes by, may be reported then. That one is let through.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $messages]} {
    error "$file: reading the constraints gave warnings"
  }
}

# the slow and the fast corner in one session, the banks' typical view in both
proc read_corners {} {
  define_corners slow fast
  foreach {corner name} {slow SS fast FF} {
    foreach lib [corner_libraries $::lib_dir $name] { read_liberty -corner $corner $lib }
    foreach lib $::macro_libs { read_liberty -corner $corner $lib }
  }
  set_dont_use $::dont_use
}

# figures of a stage
proc report_stage {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end
  }
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_cell_usage

  # hold buffers and thresholds, as shares of the standard cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set hold_area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $size}] }
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  puts [format "hold buffers %.1f um2, %.1f%% of %.1f um2 of standard cells" $hold_area [expr {100 * $hold_area / $area}] $area]
  puts [format "SLVT cells %d, %.1f%% of %d" $slvt [expr {100.0 * $slvt / $cells}] $cells]
}
