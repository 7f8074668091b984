Run r04: a higher price on period in timing repair
==================================================

After run r02 the setup repair stopped with area to spare. Repeating only the detailed placement stage from the
stitched database of r02, with the repair told that period is worth 20 times its default in area, gave:

===========================  ==========  ==========  =======
Repair                       WNS         TNS         Cells
===========================  ==========  ==========  =======
default (run r02)            -64.5 ps    -2,448 ps   78,383
period priced 20 times       -62.2 ps    -2,951 ps   78,815
===========================  ==========  ==========  =======

The worst path (``u_encode.stage1_small`` to ``u_encode.stage2_difference``, 25 gates) is bound by logic, and
repair cannot shorten it. Decision: the default price stays, and the long paths go back to the RTL.
