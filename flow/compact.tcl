# compact derivative
# The slot keeps the base's width and is 426 rows (115.020 um) high. The core keeps its 3816 sites and takes 408
# rows, a multiple of eight, so that its top edge and the SRAM pins flush with it stay on the M4 track grid. The die's
# top margin takes the two rows left over.
set core_rows 408
set core_margin_top 2.70
set target_utilization 0.65
# The floorplan's count takes the hold-repair cells of the first routed layout (1,670, run r57).
set hold_buffer_count 1700
set pin_positions $project_root/flow/compact_pins.tcl

# SRAMs
# The histogram pair stands on the south edge below the scatter loop, so that no stretch of the width has SRAMs on
# both edges. All on the north edge, the lower core's logic band overflowed global routing's adjusted capacity at
# 1.7 times the edges of this floorplan (runs r55 to r57).
set histogram_edge south

# placement
# Placement's density is of cells over the free area, SRAMs and halos left out. The base's cells need 0.52 of its
# free area and are placed at 0.62. The derivative's need 0.65 of theirs, and 0.75 keeps about the base's ratio.
set place_density 0.75
