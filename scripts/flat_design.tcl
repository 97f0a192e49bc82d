set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# inputs
set missing {}
foreach file [concat [list $top_netlist $lane_netlist $top_spef $lane_spef $::env(TOP_DEF) $::env(LANE_DEF)] $more_inputs] {
  if {![file isfile $file]} { lappend missing $file }
}
if {[llength $missing]} { stop "missing [join $missing {, }]" }

# The netlists and parasitics come from sign-off runs, which must have read the current layouts.
foreach {def netlist} [list $::env(TOP_DEF) $top_netlist $::env(LANE_DEF) $lane_netlist] {
  set copy [file join [file dirname $netlist] final.def]
  if {![file isfile $copy]} { stop "no final.def beside $netlist" }
  set contents {}
  foreach file [list $def $copy] {
    set channel [open $file rb]
    lappend contents [read $channel]
    close $channel
  }
  if {[lindex $contents 0] ne [lindex $contents 1]} { stop "$netlist was made from another layout than $def" }
}

# libraries of the corner, banks by their typical view
source flow/setup.tcl
foreach lib [corner_libraries $lib_dir $corner] { read_liberty $lib }
read_liberty $lib_dir/$bank_master.lib

# both levels, flat
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $top
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} { stop "$top_netlist has no $lane" }
}

# parasitics of each level
# They are read ahead of the constraints, because the port references follow the clock arrivals, wires
# included, at the moment the constraints are read.
read_spef $top_spef
foreach lane $lanes { read_spef -path $lane $lane_spef }

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
