source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_verilog $build/synth.v
link_design $top
read_constraints $sdc
source $platform/setRC.tcl

# outline
# Two lanes stand on each side of the spine, over a band at the south edge for the port registers
# and the load-store path, with a plain channel between the lanes of a side.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [$db findMaster $lane_master]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set step 2.16
lassign $die_size die_width die_height
set spine_width [expr {$die_width - 2 * $core_margin - 2 * $lane_width}]
if {$spine_width < $min_spine_width} {
  error [format "floorplan: the lanes leave the spine %.3f um, less than %.1f um" $spine_width $min_spine_width]
}
set needed_height [expr {2 * $core_margin + $south_band + 2 * $lane_height + $channel + $north_margin}]
if {$needed_height > $die_height + 1e-6} {
  error [format "floorplan: the lanes need a die %.3f um high, more than %.3f um" $needed_height $die_height]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# lanes
# Lanes 0 and 1 are on the left with their banks to the west, lanes 2 and 3 on the right mirrored (MY),
# and lanes 0 and 2 at the bottom. Each origin is on the 2.16 um step where rows and M4 tracks meet.
set lower [expr {ceil(($core_margin + $south_band) / $step) * $step}]
set upper [expr {$lower + $lane_height + $channel}]
set upper [expr {floor($upper / $step) * $step}]
puts [format "top: die %.3f x %.3f um, lane %.3f x %.3f um, spine %.3f um, channel %.2f um" \
  $die_width $die_height $lane_width $lane_height $spine_width [expr {$upper - $lower - $lane_height}]]
set left $core_margin
set right [expr {$die_width - $core_margin - $lane_width}]
set right [expr {floor($right / 0.054 + 1e-6) * 0.054}]
foreach {name x y orientation} [list \
    u_lane0 $left $lower R0 \
    u_lane1 $left $upper R0 \
    u_lane2 $right $lower MY \
    u_lane3 $right $upper MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# rows, taps and keep-outs
# The vertical keep-out is half the channel, so that no row is left between stacked lanes and the channels carry wires only.
lassign $lane_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ports in the middle half of the south edge
# The ports keep the places of release 1.3 (flow/pins/dittany_vrf.tsv), and the derivative's table packs the
# same order into the middle half of its narrower edge, with clk under the spine's middle,
# where its trunk starts, and axi_clk beside it.
source flow/pin_table.tcl
place_pin_table flow/pins/$top.tsv $die_width

write_db $build/floorplan.odb
write_def $build/floorplan.def
