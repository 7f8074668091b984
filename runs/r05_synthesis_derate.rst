Run r05: an extra late derate in synthesis
==========================================

Synthesis was given 5% more late derate than layout uses, to leave room for wires. Both runs used the RTL as it
stood at the time, which placed at -71.8 ps without the derate.

===========================  ===========  ==========  ===========
Synthesis                    WNS          TNS         Cells
===========================  ===========  ==========  ===========
as written                   -71.8 ps     -4,406 ps   72,026
5% more late derate          -336.7 ps    -16,283 ps  71,999
===========================  ===========  ==========  ===========

The worst path moved to ``u_scatter.element_index`` to ``u_scatter.ev_bin`` (20 gates, 950 ps of logic, 83 um),
and ``u_histogram.work_index`` appeared with a loop of 136 um of wire between two registers 0.9 um apart.
Decision: no extra derate. The result swings by hundreds of picoseconds with small changes of the netlist, because
both paths hold about 20 gates of logic; only a change of the RTL removes that.
