set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/$::env(PICTURE_BANK).lef
if {[info exists ::env(PICTURE_LEF)]} { read_lef $::env(PICTURE_LEF) }
read_def $::env(PICTURE_DEF)
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE_PNG)
