source $project_root/flow/compact.tcl

# child memories
# The four child memories are two-port register files, 8.36 um wide and 33.6 um high, with every pin on one long
# edge. They stand in one row along the north edge as two pairs whose pin edges face a channel each.
set child_master fakeregfile_128x64
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256}
set child_columns 4
