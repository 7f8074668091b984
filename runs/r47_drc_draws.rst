r47: DRC on more draws of the release 1.3 layout
================================================

Sign-off runs the kit's deck on a draw of 62 of the die's 308 windows of 10 µm. ``make -j2 drc-seeds`` ran
``signoff run signoff/kookaburra.toml --only drc --seed N -j 4`` for N = 2 to 15 on run r45's build, two at a time,
each in a folder of its own. Run r45's final DEF equals that of the release runs r46 and r48 byte for byte (md5sum
5c777897…). ``make drc-windows`` then counted the windows that these 14 draws and run r45's whole sign-off at
1.1 GHz reached together. Its output is in ``r47_drc_windows.txt``.

Every draw's drc check passed, with no marker in any rule that sign-off judges. Together the 15 draws reached 231
of the 308 windows; the last seven added 26. Of the 77 windows never drawn, 42 lie mostly over an SRAM, 22 on the
die's edge and 13 elsewhere. Those 77 windows, a quarter of the die, have not been checked by the deck on this
layout. Release 1.2's layout had 252 windows in 24 draws (run r39).
