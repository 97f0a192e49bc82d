# port references as flat timing takes them
# Flat timing counts every register of both levels into the mean clock arrival that the port budgets count
# from, and the lanes hold most of them. Here each lane is a view, so its registers count at its tap's arrival
# plus the tree latency that its view gives for the corner. The reference is then the top's register whose
# arrival lies closest to that mean in every corner, as in the sign-off procedure.
proc at_mean_arrival {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} { return [list -clock $clock] }
  set lanes [lsearch -all -inline -glob [lmap pin [get_pins -quiet */clk] { get_full_name $pin }] u_lane*/clk]
  set views [dict create slow [lindex $::macro_libs 0] fast [lindex $::macro_fast_libs 0]]
  set off {}
  dict for {corner pins} $found {
    set sum [tcl::mathop::+ {*}[dict values $pins]]
    set count [dict size $pins]
    if {$clock eq "clk"} {
      foreach lane $lanes {
        set pin [get_pins $lane]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first "(clk ^) r " $text]
        if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
          error "flat reference: no arrival at $lane in $corner"
        }
        set slew [get_property $pin slew_max_rise]
        set tree [expr {([lane_tree_latency $slew [dict get $views $corner] min] + \
          [lane_tree_latency $slew [dict get $views $corner] max]) / 2}]
        set sum [expr {$sum + $::lane_registers * (($early + $late) / 2 + $tree)}]
        incr count $::lane_registers
      }
    }
    set mean [expr {$sum / $count}]
    puts [format "flat reference: %s at %s, mean arrival %.1f ps over %d registers, top's own %.1f ps" \
      $clock $corner $mean $count [::clock_arrival::mean $pins]]
    dict for {pin time} $pins { dict lappend off $pin [expr {abs($time - $mean)}] }
  }
  set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# the level's constraints for repair
# The procedure above takes the place of the sign-off one, and each input's minimum delay is lowered by the
# input hold margin of its clock, named by the SDC's reference variable, or by the margin of the first port
# pattern that the port matches, so that hold at the ports is repaired for both references at once. A line
# whose ports take different margins is split. A margin of 0 for every clock leaves the delays as written, and
# then no port margin applies.
proc flat_reference_constraints {sdc {margins ""} {stem flat_reference}} {
  set port_margins {}
  if {$margins eq ""} {
    set margins $::input_hold_margins
    if {[info exists ::input_hold_port_margins]} { set port_margins $::input_hold_port_margins }
  }
  set source [open $sdc]
  set text [read $source]
  close $source
  set hook "source /opt/signoff/sdc.tcl"
  if {[string first $hook $text] < 0} { error "flat reference: $sdc does not source the sign-off procedures" }
  set lowered 0
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^set_input_delay \{\*\}\$(\w+) -min 0 (.*)$} $line -> reference ports] && [dict exists $margins $reference]} {
      # a list held in a variable counts as one name
      if {![regexp {^\[get_ports \{(.*)\}\]$} $ports -> names]} { set names [list $ports] }
      set groups {}
      foreach name $names {
        set margin [dict get $margins $reference]
        foreach {pattern port_margin} $port_margins {
          if {[string first $pattern $name] >= 0} {
            set margin $port_margin
            break
          }
        }
        dict lappend groups $margin $name
      }
      if {[dict size $groups] == 1} {
        lappend lines "set_input_delay {*}\$$reference -min [expr {-[lindex [dict keys $groups] 0]}] $ports"
      } else {
        dict for {margin group} $groups {
          lappend lines "set_input_delay {*}\$$reference -min [expr {-$margin}] \[get_ports {$group}\]"
        }
      }
      incr lowered
      continue
    }
    lappend lines $line
  }
  if {!$lowered} { error "flat reference: no minimum input delay of 0 in $sdc" }
  set file $::build/$stem.sdc
  set target [open $file w]
  puts -nonewline $target [string map [list $hook "$hook\nsource flow/dittany_vrf/flat_reference.tcl"] [join $lines \n]]
  close $target
  return $file
}
