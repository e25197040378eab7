# the floorplan step resizes before any later step has set the barred cells
set_dont_use $::env(DONT_USE_CELLS)
