# the view constraints with the links' maximum input delay 10 ps short of the functional constraints
s/^set_input_delay {\*}\$outside -max 570 \$links_in$/set_input_delay {*}$outside -max 560 $links_in/
