# slow corner for setup, fast corner for hold, each with the lanes' own view
define_corners slow fast
foreach lib $libraries { read_liberty -corner slow $lib }
foreach lib [concat [corner_libraries $lib_dir FF] $macro_fast_libs] { read_liberty -corner fast $lib }
set_dont_use $dont_use

# registers in each lane, for the port references of flat timing
set chains [open build/$lane_master/scan_chains.tsv]
set lane_registers [expr {[llength [split [string trim [read $chains]] \n]] - 1}]
close $chains
source flow/dittany_vrf/flat_reference.tcl
