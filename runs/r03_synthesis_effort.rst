Run r03: synthesis at high effort
=================================

Synthesis at its high effort, on the RTL of run r02 and with nothing else changed, estimated the clock missed by
54 ps and came to 68,934 cells, 4,500 fewer than at the default effort. After placement it was far worse:

=============================  ==========  ==========  ===========
Synthesis effort               WNS         TNS         SLVT share
=============================  ==========  ==========  ===========
default (run r02)              -64.5 ps    -2,448 ps   18.2%
high                           -399.7 ps   -39,772 ps  6.5%
=============================  ==========  ==========  ===========

The worst path of the high-effort netlist runs from ``u_scatter.element_index`` to ``u_scatter.ev_bin`` through
19 gates and a chain of compare cells (905 ps of logic, 164 ps of wire over 108 um). The smaller netlist had
built the compare of the element index with the block boundaries as a ripple chain that only fits without wires.

Decision: synthesis stays at its default effort. The same holds for an extra 5% late derate for synthesis alone
(run r05), which moved the same path to -336.7 ps.
