Run r09: repair of the ends within reach
========================================

With the RTL of the integrated top as it stood (run r07's baseline), setup repair judged the target out of reach
from its first steps and stopped early, leaving 912 failing ends of which many miss by a few picoseconds. The
detailed placement stage was repeated from the same stitched database with the repair told to close every end it
can reach, whatever the worst one does.

===========================  ==========  ===========  ==========  =======
Repair                       WNS         TNS          SLVT share  Cells
===========================  ==========  ===========  ==========  =======
by the worst end             -364.3 ps   -21,619 ps   5.7%        75,239
also the ends within reach   -364.4 ps   -17,809 ps   6.3%        75,239
===========================  ==========  ===========  ==========  =======

The stage takes 65 s against 20 s. Decision: adopted for every run, since the remaining misses after an RTL fix
are then the ones the RTL still has to shorten.
