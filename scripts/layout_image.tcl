# openroad -exit scripts/layout_image.tcl, with LEVEL, DEF and IMAGE in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeregfile_64x64.lef
if {$::env(LEVEL) eq "dittany_vrf"} {
  read_lef build/vrf_lane/vrf_lane.lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.15 $::env(IMAGE)
