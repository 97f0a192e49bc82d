source flow/setup.tcl
set handoff $::env(HANDOFF)
set mode $::env(MODE)

foreach lib $libraries { read_liberty $lib }
read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/${top}_SS.spef

# port delays against the built tree
# The project's constraints count port delays from the mean clock arrival at the registers, which the timer
# measures as they are read. Written out, each delay names the register pin nearest that mean, so the file
# needs no helper. The lanes' views draw one warning (STA-3792), that a model can't know which pins switch
# together, and it is let through.
set ::clock_tree_built 1
# The mode's constraints stand beside the flow's, which are those of the functional mode at 1.0 GHz.
set mode_sdc [string map [list .func_1ghz.sdc .$mode.sdc] $sdc]
with_output_to_variable messages { read_sdc $mode_sdc }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-3792\].*$} $messages {} messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $messages]} { error "$mode_sdc: reading gave warnings" }

write_sdc -no_timestamp $handoff/$top.$mode.sdc
