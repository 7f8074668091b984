r37: DRC on more of the new layout
==================================

Sign-off runs the kit's deck on a draw of 62 of the die's 308 windows of 10 µm. Run r37's layout is new, since
synthesis and layout moved to 833 ps, so the draws of run r27 no longer cover it. ``signoff run
signoff/kookaburra.toml --only drc --seed N -j 3`` ran for N = 2 to 9 on run r37's layout (final DEF md5
ab7f6055…, the same as the release 1.2 checkout's), two at a time, each with a folder of its own, and ``make
drc-windows`` then counted the windows that they and run r37's whole sign-off reached. Its output is in
``r37_drc_windows.txt``.

Every draw's drc check passed, with no marker in any rule that sign-off judges (833 to 933 s a run beside other
work). Together the nine draws reached 213 of the 308 windows, and the ninth added 3. Of the 95 windows never
drawn, 43 lie mostly over an SRAM, 27 on the die's edge and 25 elsewhere. Those 95 windows, about a third of the
die, have not been checked by the deck on this layout. Run r27 reached 235 windows with fifteen draws of release
1.0's layout. Six draws fewer were run here for want of time, so the coverage is lower.
