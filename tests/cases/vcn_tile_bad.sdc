source [file join [file dirname [info script]] ../../constraints/vcn_tile.sdc]

# A bound on a port that the tile does not have
set_max_delay 500 -from [get_ports lane_take*]

# The chain heads lose their input delay
unset_input_delay -clock clk [get_ports scan_in*]
