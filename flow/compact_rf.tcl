source $project_root/flow/compact.tcl

# child memories
# The four child memories are two-port register files, 8.36 um wide and 33.6 um high, with every pin on one long
# edge. They stand in one row along the north edge as two pairs whose pin edges face a channel each.
set child_master fakeregfile_128x64
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256}
set child_columns 4

# The pair's place rule would put it 4.3 um east of the bounds SRAM, across the width, and every west-to-east wire
# then had to keep between the pair's top and the bounds SRAM's bottom (run r62). At 0.81 it stands 15.2 um east of
# the bounds SRAM, as floorplan C's stands 15.4 um east.
set histogram_centre 0.81
# the first M5 track inside each register file's pin edge where it stood for the two that routed clean (run r62)
set child_pin_track_layer M5

# west inputs' hold
# Global route's wires move the mean clock arrival away from the register that the port budgets counted from when
# the constraints were read, and the west input registers' gates take a buffer of their own (run r61). On this
# floorplan the two took the hold cells from 1,776 to 1,503 (run r63).
set route_port_budgets 1
set west_clock_buffer 1
