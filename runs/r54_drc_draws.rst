r54: DRC on the window over the revision's patch gates
======================================================

Sign-off runs the kit's deck on a draw of 62 of the die's 308 windows of 10 µm. Run r52's own draw and seeds 2 to 6
reached 181 windows of release 1.4.1's layout, but not column 15, row 5 (x 143.4 to 153.0 µm, y 47.8 to 57.4 µm),
which holds the revision's two patch gates, spare_g45_aoi21_0 and spare_g45_inv_0 at y 52.11 µm, beside
u_histogram.zeroing. Further seeds were run with ``signoff run signoff/kookaburra_eco.toml --only drc --seed N -j 4``,
each in a folder of its own, in a build folder that holds copies of run r52's revision files (final DEF md5
4d2fd77b…, GDS md5 774829ba…).

Sign-off writes the window GDS files within three minutes of its start, before the deck runs on them. Each seed was
therefore screened first: ``scripts/drc_windows.py`` placed its window files on the die's grid, and a run whose draw
did not hold (15,5) was stopped. Seed 7 was screened and stopped. It is not a draw and is not counted. The draw of
seed 8 holds the window (its window36.gds, which reaches x 142.8 to 153.6 µm and y 47.2 to 58.0 µm with the halo),
so that run went on to the end, and its drc check passed:

::

    PASS  drc          3 of 3 items passed, 724 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 45489 markers lie in 14 rules that stock blocks break too, and are not judged

The GDS matched the database, and the deck found no marker in a rule that sign-off judges. Within window (15,5) every
marker lies in a rule that stock blocks break too, and none is on M2 or M3, where the revision's nets were rerouted.
``make drc-windows DRC_REVISION=eco`` then counted the windows of all passing draws together. Its output is in
``r54_drc_windows.txt``.

.. list-table:: Sign-off's DRC on release 1.4.1's layout, before and after seed 8
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r52
     - r52 and seed 8
   * - passing draws
     - 6
     - 7
   * - windows drawn
     - 181 of 308
     - 191 of 308
   * - window (15,5), the patch gates
     - not drawn
     - drawn, no judged marker
   * - never drawn: over an SRAM, on the edge, other
     - 45, 33, 49
     - 45, 32, 40

The 117 windows never drawn, over a third of the die, have not been checked by the deck on this layout. One of them
is (15,6), just north of the gates. It holds the rest of the rerouted branches of net3312 (the M3 riser at x 145.4
µm up to y 62.8 µm and the M2 run along y 62.8 µm west to x 136.1 µm) and of net3327 (M2 and M3 at y 59.0 to 59.2
µm), which the halo of window (15,5) reaches only up to y 58.0 µm. The other windows that the revision's changed
wiring crosses, found from the route segments that its final DEF adds to release 1.4's, are all drawn: (11,5),
(11,6), (12,4), (12,6), (13,6), (14,6), (15,5) and (16,5).

Seed 13: the window north of the gates
--------------------------------------

Window (15,6) (x 143.4 to 153.0 µm, y 57.4 to 67.0 µm) was then sought in the same way, from seed 9 on, in the same
build folder. Each seed was screened for (15,6) and stopped when its draw did not hold it. Seeds 9, 10, 11 and 12
were screened and stopped. They are not draws and are not counted. The draw of seed 13 holds the window (its
window39.gds, which reaches x 142.8 to 153.7 µm and y 56.7 to 67.6 µm with the halo, and contains net3312's M3
riser at x 145.4 µm, its M2 run along y 62.8 µm and net3327's jog at y 59.0 to 59.2 µm), so that run went on to the
end, and its drc check passed:

::

    PASS  drc          3 of 3 items passed, 749 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 45330 markers lie in 14 rules that stock blocks break too, and are not judged

The GDS matched the database again. Within window (15,6) the deck left 885 markers, all in rules that stock blocks
break too, and none is on M2, M3, V1, V2 or V3. Every window that the revision's changed wiring crosses has now been
drawn by a passing run. The seven passing draws and seed 13 reach 203 of the 308 windows together, and the output of
``make drc-windows DRC_REVISION=eco`` is in ``r54_drc_windows.txt``.

.. list-table:: Sign-off's DRC on release 1.4.1's layout, before and after seed 13
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r52 and seed 8
     - r52, seeds 8 and 13
   * - passing draws
     - 7
     - 8
   * - windows drawn
     - 191 of 308
     - 203 of 308
   * - window (15,6), north of the gates
     - not drawn
     - drawn, no judged marker
   * - never drawn: over an SRAM, on the edge, other
     - 45, 32, 40
     - 45, 29, 31

The 105 windows still never drawn have not been checked by the deck on this layout. Seed 13 did not draw (15,5), which
seed 8 holds. The markers in the stock rules were counted by rule and place only, and none of them was judged.
