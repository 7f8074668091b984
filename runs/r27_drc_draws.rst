r27: DRC on more of the die
===========================

Sign-off runs the kit's deck on a draw of 62 of the die's 308 windows of 10 µm, and ``--seed`` draws others. Run
r27 ran ``signoff run signoff/kookaburra.toml --only drc --seed N -j 4`` for N = 2 to 15 on the layout of runs r25
and r26 (commit 2967610 onwards; the layout is that of run r23), each with a folder of its own (``make drc-seeds``
now does this, ``make -j3`` running three at a time), and ``make drc-windows`` then counted which windows the
fifteen draws reached, with the whole sign-off's draw of run r25. Its output is in ``r27_drc_windows.txt``.

Every seed's drc check passed: no marker in any rule that sign-off judges (9 to 11 min a run). Together the
fifteen draws reached 235 of the 308 windows. The draws are far from uniform: the eighth to fifteenth added 0 to 13
windows each. Of the 73 windows never drawn, 41 lie mostly over an SRAM (black boxes in the GDS, with only the
wiring above them), 22 on the die's edge, and 10 elsewhere. Those 73 windows, about a quarter of the die, have not
been checked by the deck.

``make drc-windows`` places each window by the layers that its GDS clips to it, and counts only runs whose drc
check passed. It is a report of coverage and judges nothing; it stops with an error on a folder without windows
(seen on an empty folder).

A first attempt failed: three ``make drc-seeds`` invocations started side by side in one build folder raced on
the stage stamps (``mv: cannot stat 'build/stamps/synth.new'``), two of them stopped, and one deleted the
floorplan stamp, so the floorplan stage ran again (its DEF came out unchanged and nothing after it ran). The seeds
of the two stopped invocations were run again directly with ``signoff run``, and the target was changed to one rule
per seed, so that a single ``make -j3 drc-seeds`` runs several side by side.
