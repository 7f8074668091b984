Run r07: synthesis with the floorplan
=====================================

Synthesis can read the floorplan (die, pins and SRAMs) and make a rough placement for its wire estimates. It was
given the floorplan of the baseline run of the same RTL, and the rest of the flow ran as usual.

===========================  ===========  ===========  =======
Synthesis                    WNS          TNS          Cells
===========================  ===========  ===========  =======
without the floorplan        -364.3 ps    -21,619 ps   71,809
with the floorplan           -369.8 ps    -96,726 ps   71,986
===========================  ===========  ===========  =======

The worst ends with the floorplan::

  u_histogram.work_index[0]   from u_histogram.work_index      22 gates, 117 um of wire for 2 um apart
  u_scatter.ev_bin[5]         from u_scatter.element_index     21 gates, 86 um
  u_encode.stage2_difference  from u_encode.stage1_small       24 gates, 988 ps of logic

Decision: synthesis stays without the floorplan, which would also make it depend on a layout stage. The
same three register groups top the list in every run of this RTL and need shorter logic in the RTL.
