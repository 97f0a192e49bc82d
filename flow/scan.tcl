source flow/setup.tcl
read_db $build/power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# shared tie for the scan inputs
# Chains are stitched by location after the first global placement, so every SI pin is tied low until then.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# flops to scan flops
# SDFH has only QN, like the DFFHQN flops that synthesis maps to. The database can't swap masters with other
# pins, so each flop is made again under its own name with the same clock, data and output nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x\d)_} $name {SDFH\1_} scan_name]} continue
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] ${flop_name}_scan]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}
puts "scan: $swapped flops swapped"

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
puts "scan: $gates clock gate test enables joined to scan_en"
global_connect

write_db $build/scan.odb
write_def $build/scan.def
write_verilog $build/scan.v
