r26: release 1.0.1 from a clean checkout
========================================

Run r26 is the release build of release 1.0.1. A fresh clone of commit 2967610, beside the project's other
checkouts and with an empty build folder, ran ``make`` (synthesis to the GDS and the views, 303 s) and then ``make
signoff SIGNOFF_FLAGS=--release`` (1,517 s), which runs every check of ``make signoff`` and holds them to the release
bars, where nothing may be open and an extra bench does not count. ``make -k -j3 checks`` (245 s) and ``make -k -j3
checks-faults`` (40 s) followed in the same checkout. The excerpts are in ``r26_release.txt`` and ``r26_checks.txt``.

The clean build's final DEF and database equal those of run r25's build byte for byte (md5sum), so the layout is
that of run r23, signed off for release 1.0.

The verdict was SIGNOFF PASS with the release bars: 30 checks passed, none failed, and frozen, antenna, levels and
faults had nothing to judge. lock passed 2 of 2, rebuilt 7 of 7 (the LEF and the functional and shift-mode models
equal the clean build's), and record 30 of 30 against run r23's figures: setup +15.0 ps (func SS), hold +9.5 ps
(func FF), drop 1.124% VDD and 1.193% VSS, power 35.65 mW, wire length 538,236 µm, 59,905 cells, utilization
58.12%, sort 2.4995 cycles a key, overhead 995 cycles.

At a release only the main bench counts for mutants: 29 of 30 over all modules (96.7%, at least 85) and 19 of 20
in control logic (95%, at least 70). The survivors are number 18, the scatter index stage's clock gate held open,
which changes no output and which the clock-activity bench catches, and number 103, the tree-too-deep flag stuck
at 0, which no sign-off bench can reach. Mutant 90 was settled as changing no output; its proof took 7.4 s of its
31 s limit. Coverage by the main bench: 99.59% of lines and 97.85% of branches.

The own checks all passed, with the figures of runs r23 and r25: clock-gated flip-flops 94.29%, SLVT 5.44%, idle
power 6.35% and quarter-load power 36.41% of the sort window, key latency 5 cycles, scatter loop +48.0 ps at SS,
scan_en +6,786.4 ps setup and +18.6 ps hold, eight scan chains shifting, no control output unknown after reset,
and the views check (hand-off timing within 0.05 ps of the final stage in both modes at SS and FF, no reset hold
arc in the functional models, 224 drivers without parasitics, none with a load). Every fault of checks-faults made
its check fail with the expected message.
