source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_verilog $build/synth.v
link_design $top
read_constraints $sdc
source $platform/setRC.tcl

# area at the start, with every flop already counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d)_} [$master getName] {SDFH\1_} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core: four bank pitches high, wide enough for the utilization
set site_width 0.054
set core_height [expr {4 * $bank_pitch}]
set core_width [expr {($cell_area + $bank_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "lane: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $bank_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# banks
# Bank b sits in the b-th quarter of the west edge, mirrored so that its pins face east.
# Its origin is kept on a 2.16 um step, where rows and the M4 pin tracks meet.
set step 2.16
set bank_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_master"] { get_full_name $cell }]]
set bank_height [expr {[[$db findMaster $bank_master] getHeight] / double($dbu)}]
set bank_width [expr {[[$db findMaster $bank_master] getWidth] / double($dbu)}]
set index 0
foreach name $bank_names {
  set y [expr {$core_margin + $index * $bank_pitch + ($bank_pitch - $bank_height) / 2}]
  set y [expr {round($y / $step) * $step}]
  place_macro -macro_name $name -location [list $core_margin $y] -orientation MY -exact
  incr index
}

# bank pin edge
# A level may keep a layer off the banks' pin edge, so that the router reaches each pin along M4 and drops no
# via beside the bank's own supply pins.
if {[info exists bank_edge_keepout]} {
  lassign $bank_edge_keepout layer reach
  set tech [ord::get_db_tech]
  foreach name $bank_names {
    set box [[$block findInst $name] getBBox]
    set edge [$box xMax]
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$edge - round($reach * $dbu)}] [$box yMin] [expr {$edge + round($reach * $dbu)}] [$box yMax]
  }
}

# rows and taps
# Rows stay in the gaps between banks, so that their rails join the M5 straps over the banks to the grid.
lassign $bank_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# keep-outs
# The bank column is closed to cells, and a strip east of it is kept half empty for the hold buffers of the bank inputs.
# Both blockages leave the end caps of the rows uncovered.
lassign $hold_room room_width room_density
set endcap [expr {[[$db findMaster TAPCELL_ASAP7_75t_R] getWidth] / double($dbu)}]
set row_start 0
foreach row [$block getRows] { set row_start [expr {max($row_start, [lindex [$row getOrigin] 0])}] }
set row_start [expr {double($row_start) / $dbu}]
create_blockage -region [list [expr {$core_margin + $endcap}] $core_margin $row_start [expr {$core_margin + $core_height}]]
create_blockage -region [list [expr {$row_start + $endcap}] $core_margin [expr {$row_start + $endcap + $room_width}] [expr {$core_margin + $core_height}]] \
  -max_density $room_density

# pins on the spine-facing edge
# The pins keep the places of release 1.3 (flow/pins/vrf_lane.tsv), and the derivative's table spreads the
# same order over its taller edge. There the data and address bits of bank b face that bank, and shared
# control, reset, scan and the clock take the middle.
set middle [expr {$die_height / 2}]
source flow/pin_table.tcl
place_pin_table flow/pins/$top.tsv $die_width

# lane clock gate at the clock pin
# It is fixed before placement, so that the tree starts at the pin where the top's H-tree ends.
set gate_x [expr {$core_margin + floor(($core_width - $gate_inset) / $site_width) * $site_width}]
set gate_row [expr {round(($middle - $core_margin) / 0.27)}]
set gate_y [expr {$core_margin + $gate_row * 0.27}]
place_inst -name $clock_gate -location [list $gate_x $gate_y] \
  -orientation [expr {$gate_row % 2 ? "MX" : "R0"}] -status FIRM

write_db $build/floorplan.odb
write_def $build/floorplan.def
