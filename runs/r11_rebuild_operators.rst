Run r11: hand-written operators built anew
==========================================

Every run of the integrated RTL had the same register groups among its worst ends, and most of them sit behind
the FP32 subtracters of the encoder and of the tree's child quantizer, which the RTL writes out gate by gate
(alignment, add, normalize, round). Synthesis builds such text as plain logic. Told to read hand-written adders,
compares, shifters, normalizers and counts back into the operations they compute and to build them as its own,
it gave on the same RTL snapshot:

===========================  ===========  ===========  ===============  ==========  =======
Synthesis                    WNS          TNS          failing groups   SLVT share  Cells
===========================  ===========  ===========  ===============  ==========  =======
as written                   -316.9 ps    -14,643 ps   19               6.9%        75,291
operators rebuilt            -327.1 ps    -3,364 ps    2                10.5%       77,408
===========================  ===========  ===========  ===============  ==========  =======

The two groups that still fail are RTL structure, not arithmetic::

  u_scatter.ev_bin        from u_scatter.element_index   -327.1 ps  21 gates, 926 ps of logic, 57 um apart
  u_histogram.work_index  from u_histogram.work_index    -177.2 ps  22 gates, 770 ps of logic, 144 um of wire

Decision: adopted. The equivalence check has to follow the rebuilt operators through the stages that synthesis
writes; that was not run here.
