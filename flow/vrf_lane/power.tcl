source flow/setup.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps are the lane's supply pins. The top lands its M8 straps on them with via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# banks
# The straps cross the banks' M4 supply pins, which take a via where they meet.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5} -max_rows 1

pdngen

# bank vias
# pdngen stretches the M4 enclosure of a bank via to the pin's full 0.096 um, an even multiple of the
# least width that rule M4.W.3 bars. The vias keep their cut row and lose the stretch.
foreach via [[ord::get_db_block] getVias] {
  if {![string match via4_5_* [$via getName]] || ![$via hasParams]} continue
  set params [$via getViaParams]
  if {[$params getYTopEnclosure] == 0 && [$params getYBottomEnclosure] == 0} continue
  $params setYTopEnclosure 0
  $params setYBottomEnclosure 0
  $via setViaParams $params
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power.odb
write_def $build/power.def
