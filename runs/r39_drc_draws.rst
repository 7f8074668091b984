r39: DRC on more draws of the release 1.2 layout
================================================

Sign-off runs the kit's deck on a draw of 62 of the die's 308 windows of 10 µm. Run r37 checked nine draws of this
layout (213 windows), but its folders were lost with its build, so the draws were run again and extended. ``signoff
run signoff/kookaburra.toml --only drc --seed N -j 3`` ran for N = 2 to 15 in a build of commit b941b6d, two at a
time, and for N = 16 to 24 in the release checkout of run r38, three at a time, each with a folder of its own. Both
builds' final DEF equals run r38's (md5sum ab7f6055…). ``make drc-windows`` then counted the windows that these 23
draws and run r38's whole sign-off at 1.1 GHz reached together (the seed folders of the second build linked into
the first, and run r38's sign-off folder copied there). Its output is in ``r39_drc_windows.txt``.

Every draw's drc check passed, with no marker in any rule that sign-off judges (776 to 895 s a run). The draws of
seeds 2 to 9 reached the same windows as in run r37. Together the 24 draws reached 252 of the 308 windows; the last
eight added 11. Of the 56 windows never drawn, 39 lie mostly over an SRAM, 12 on the die's edge and 5 elsewhere.
Those 56 windows, about a sixth of the die, have not been checked by the deck on this layout. Run r27 reached 235
windows with fifteen draws of release 1.0's layout.
