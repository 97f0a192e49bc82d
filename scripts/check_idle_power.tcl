set window $::env(WINDOW)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set vcd $::env(VCD)
set simulation_log $::env(SIMULATION_LOG)
set name power_$window
set corner TT
set constraints $::env(POWER_SDC)

proc stop {text} {
  puts "$::name FAIL $text"
  exit 1
}

set more_inputs [list $vcd $simulation_log]
source scripts/flat_design.tcl

# the window from the workload run, which must have passed
set log [open $simulation_log]
set text [read $log]
close $log
if {![regexp -line {^BENCH PASS} $text]} { stop "the workload run in $simulation_log did not pass" }
if {![regexp -line "^FIGURE ${window}_start_ns (\[0-9.\]+)" $text -> start_ns] ||
    ![regexp -line "^FIGURE ${window}_end_ns (\[0-9.\]+)" $text -> end_ns]} {
  stop "no ${window}_start_ns or ${window}_end_ns in $simulation_log"
}

# activity of the window
set dump [open $vcd]
set header [read $dump 4096]
close $dump
if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} { stop "$vcd does not count in picoseconds" }
with_output_to_variable activity_report {
  read_vcd -scope dittany_vrf_tb/dut -begin_time [expr {round($start_ns * 1000)}] -end_time [expr {round($end_ns * 1000)}] $vcd
  report_activity_annotation
}
puts $activity_report

# Sign-off's power check asks for the activity of 95% of the pins, and so does this one.
if {![regexp {vcd\s+(\d+)} $activity_report -> from_dump] || ![regexp {unannotated\s+(\d+)} $activity_report -> unannotated]} {
  stop "report_activity_annotation could not be read"
}
set share [expr {100.0 * $from_dump / ($from_dump + $unannotated)}]

# standard cells, banks left out
with_output_to_variable power_report { report_power -digits 6 }
puts $power_report
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_report -> internal switching leakage total]} {
    stop "no $group row in report_power"
  }
  set power($group) [expr {$total * 1e3}]
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
set state [expr {$share >= 95.0 ? "PASS" : "FAIL"}]
puts [format "%s %s %.4f mW of standard cells (clock %.4f, banks %.4f mW left out) from %.1f to %.1f ns, activity of %.1f%% of pins from the dump" \
  $name $state $cells $power(Clock) $power(Macro) $start_ns $end_ns $share]
exit [expr {$state eq "PASS" ? 0 : 1}]
