# the floorplan step repairs timing before any hook of its own, and would use barred cells otherwise
set_dont_use $::env(DONT_USE_CELLS)
