# compact derivative
# The slot keeps the base's width and is 426 rows (115.020 um) high. The core keeps its 3816 sites and takes 408
# rows, a multiple of eight, so that its top edge and the SRAM pins flush with it stay on the M4 track grid. The die's
# top margin takes the two rows left over.
set core_rows 408
set core_margin_top 2.70
set target_utilization 0.65
set pin_positions $project_root/flow/compact_pins.tcl

# placement
# Placement's density is of cells over the free area, SRAMs and halos left out. The base's cells need 0.52 of its
# free area and are placed at 0.62. The derivative's need 0.65 of theirs, and 0.75 keeps about the base's ratio.
set place_density 0.75
