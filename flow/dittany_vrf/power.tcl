source flow/setup.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the upper mesh
# M6 and M7 stay free for signals and the clock trunks, so the M5 straps reach M8 by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $upper_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The cut pitches keep the V6 and V8 arrays at the spacing that the rules ask. An M6 shape may be at most
# 0.64 um across the layer's direction, so the stacks from M5 to M8 take at most seven rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes
# The M8 straps cross each lane's M5 supply pins and drop to them by via stacks.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power.odb
write_def $build/power.def
