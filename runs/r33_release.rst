r33: release 1.1 from a clean checkout
======================================

Run r33 is the release build of release 1.1. A fresh clone of commit efe8c94, beside the project's other checkouts
and with an empty build folder, ran ``make`` (327 s) and then ``make signoff SIGNOFF_FLAGS=--release`` (1,496 s).
``make -k -j3 checks`` (240 s) and ``make -k -j3 checks-faults`` (44 s) followed in the same checkout, both with
exit 0. The clean build's final DEF equals run r32's byte for byte (md5sum). Excerpts are in ``r33_release.txt``
and ``r33_checks.txt``.

The verdict was SIGNOFF PASS with the release bars: 30 checks passed, none failed, lock 3 of 3, rebuilt 7 of 7,
goals 5 of 5 (power_mw 30.09 against 33.06), and record 30 of 30 against run r32's figures. Mutants by the main
bench alone: 29 of 30 (96.7%) and 19 of 20 in control logic (95%); the survivors are numbers 18 and 103, as at
release 1.0.1.

The own checks gave 11.998 mW of standard cells in the sort window, idle 5.65%, quarter load 37.57%, 94.29% of
flops behind clock gates, 4.49% SLVT, key latency 5 cycles, and the scan, reset and views checks passed. Every
fault of checks-faults made its check fail, the sort power figure's among them.

Not run on this layout: DRC on windows beyond sign-off's own draw (62 of 308).
