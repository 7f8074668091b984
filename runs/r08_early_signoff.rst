Run r08: early sign-off of the constraints
==========================================

The sign-off command's early run was given the placed DEF of the flow (``build/place/kookaburra.def``), with the
scan chains stitched. It reads both modes' constraints at every corner with ideal clocks.

====================  ======  ====================
Check                 Result  Items
====================  ======  ====================
lock                  pass    2 of 2
placement (taps)      pass    2 of 2, 75,069 cells
constrained           pass    19 of 19
exceptions            pass    3 of 3
sdc                   pass    23 of 23
====================  ======  ====================

It counted 65,212 timed endpoints, 16 exceptions covering 2,844 endpoints, and a longest maximum delay of
0.909 ns. The verdict is partial by design: slack, clocks, crossings and all that needs routing were not run.
