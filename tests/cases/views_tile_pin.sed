/^  set_clock_uncertainty -hold [0-9.]* \[get_pins u_tile\*\/clk\]$/a\
  set_max_transition 60 [get_pins u_tile*/clk]
