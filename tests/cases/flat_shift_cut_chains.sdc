source constraints/dittany_vrf.shift.sdc

# the chains cut at the lane scan pins, as the lane's functional timing views leave them
set_false_path -through [get_pins {u_lane*/scan_in* u_lane*/scan_out*}]
