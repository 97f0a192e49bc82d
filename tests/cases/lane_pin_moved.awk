# moves the lane's ctl_mac_abuf pin 0.216 um up its edge
/^    - ctl_mac_abuf / { pin = 1 }
pin && /\+ (PLACED|FIXED) \(/ { $5 = $5 + 216; pin = 0 }
{ print }
