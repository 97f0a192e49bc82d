set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set bank_name $::env(PICTURE_BANK)
read_lef $platform/lef/$bank_name.lef
read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# banks of each lane
# The lane's abstract shows no banks, so they are drawn from the lane's own layout, turned with each lane.
set bank [$db findMaster $bank_name]
set source [open $::env(PICTURE_LANE_DEF)]
set banks {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*- (\S+) (\S+) \+ \S+ \( (\d+) (\d+) \) (\S+)} $line -> name master x y orient] && $master eq $bank_name} {
    lappend banks $x $y $orient
  }
}
close $source
if {[llength $banks] != 12} { error "picture: [expr {[llength $banks] / 3}] banks in $::env(PICTURE_LANE_DEF)" }
set bank_width [$bank getWidth]
set index 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne [file rootname [file tail $::env(PICTURE_LEF)]]} continue
  lassign [$lane getLocation] lane_x lane_y
  set lane_width [[$lane getMaster] getWidth]
  set mirrored [string match *MY* [$lane getOrient]]
  foreach {x y orient} $banks {
    set inst [odb::dbInst_create $block $bank picture_bank_$index]
    incr index
    if {$mirrored} {
      $inst setOrient R0
      $inst setLocation [expr {$lane_x + $lane_width - $x - $bank_width}] [expr {$lane_y + $y}]
    } else {
      $inst setOrient MY
      $inst setLocation [expr {$lane_x + $x}] [expr {$lane_y + $y}]
    }
    $inst setPlacementStatus FIRM
  }
}

# floorplan view
# Supplies, fill, signal wires and the layers that the lane abstract covers are hidden, so that the lanes with
# their banks, the spine's cells, the clock trunks on M6 and M7 and the port band show.
set options {}
foreach {control visible} {
  * false Layers/M6 true Layers/M7 true Layers/V6 true Instances/* true Instances/Physical/* false
  Nets/Signal false Nets/Power false Nets/Ground false Nets/Reset false Nets/Clock true
  Shape\ Types/* true Misc/Instances/* false Misc/Scale\ bar true
} { lappend options -display_option [list $control $visible] }
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
