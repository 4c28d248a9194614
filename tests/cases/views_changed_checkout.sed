$a set_max_fanout 16 [current_design]
