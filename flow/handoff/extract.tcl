source flow/setup.tcl
set handoff $::env(HANDOFF)
read_db [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/final.odb"}]

# netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $handoff/$top.v

# parasitics
# The kit's rules hold a single RC model, so every corner gets the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} { write_spef $handoff/${top}_$corner.spef }
