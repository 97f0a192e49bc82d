# scan_en tree report
# Walks from the scan_en port through buffers and inverters to every sink and counts the levels.
set block [ord::get_db_block]
set report [open $build/scan_enable_tree.rpt w]

proc walk {net depth} {
  global levels sinks cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      dict incr cells $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk [$output getNet] [expr {$depth + 1}] }
      }
    } else {
      dict incr levels $depth
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName] $depth"
    }
  }
}

set levels {}
set sinks {}
set cells {}
walk [[$block findBTerm scan_en] getNet] 0
puts $report "buffer levels from the scan_en port to its sinks"
foreach depth [lsort -integer [dict keys $levels]] { puts $report [format "%3d levels: %6d sinks" $depth [dict get $levels $depth]] }
dict for {master count} $cells { puts $report "$master $count" }
foreach sink $sinks { if {[string match {*/scan_en *} $sink]} { puts $report "partition pin $sink" } }
close $report
puts "scan_en tree: [llength $sinks] sinks, at most [tcl::mathfunc::max {*}[dict keys $levels]] buffer levels ([join [lmap {d n} $levels {format %d:%d $d $n}] { }])"
