# The floorplan step repairs timing without the flow's dont-use list.
set_dont_use $::env(DONT_USE_CELLS)
