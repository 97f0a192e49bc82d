set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

# the changed nets over the cells, in the south band where the control registers sit
set file [open $::env(PICTURE_NETS)]
set names [split [string trim [read $file]] \n]
close $file
gui::clear_highlights -1
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} { gui::highlight_net $name 0 }
}
set options {}
foreach control {Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -area {24 0 76 20} -resolution 0.02 {*}$options $::env(PICTURE_PNG)
