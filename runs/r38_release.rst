r38: release 1.2 from a clean checkout
======================================

Run r38 is the release build of release 1.2. A fresh clone of commit bfb5fc6, beside the project's other checkouts
and with an empty build folder, ran ``make`` (344 s), ``make signoff SIGNOFF_FLAGS=--release`` (1,644 s) and ``make
signoff-1200mhz SIGNOFF_FLAGS=--release`` (1,601 s), one after the other. ``make -k -j3 checks`` (241 s), ``make -k
-j3 checks GRADE=1200mhz`` (250 s), ``make -k checks-faults`` (68 s) and ``make -k checks-faults GRADE=1200mhz``
(73 s) followed in the same checkout, each with exit 0. The clean build's final DEF equals run r37's byte for byte
(md5sum ab7f6055…). Excerpts are in ``r38_release.txt`` and ``r38_checks.txt``.

1.1 GHz, signoff/kookaburra.toml: SIGNOFF PASS with the release bars. 30 checks passed, none failed, lock 3 of 3,
rebuilt 7 of 7, goals 5 of 5 (power_mw 30.55 against 33.06), record 30 of 30 against the configuration's rows in
runs/signoff.csv. Setup +96.7 ps, hold +13.4 ps, worst static drop 1.171% (VSS).

1.2 GHz, signoff/kookaburra_1200mhz.toml: SIGNOFF PASS with the release bars. 30 checks passed, none failed, lock 2
of 2, rebuilt 7 of 7, goals 7 of 7 (power_mw 31.62 against 36.07, period and crossing bounds at 0.833 ns), record 30
of 30 against the grade's own rows. Setup +20.7 ps, hold +13.4 ps, worst static drop 1.177% (VSS). Sign-off kept
the two configurations' folders, records and verdicts apart by name, so no row is pending for it.

In both, mutants by the main bench alone: 29 of 30 (96.7%) and 19 of 20 in control logic (95%), the survivors
numbers 18 and 103 as at releases 1.0.1 and 1.1; coverage 99.59% of lines and 97.85% of branches.

The own checks at 909 ps gave 12.398 mW of standard cells in the sort window, idle 6.36%, quarter load 38.05%; at
833 ps 13.498 mW, idle 6.06%, quarter load 37.92%. At both: 94.29% of flops behind clock gates, 10.41% SLVT, key
latency 5 cycles, the scatter loop at +114.8 ps (909) and +38.8 ps (833) of setup at SS, scan_en setup 6,342.0 ps
(clk, SS) and hold 61.7 ps (clk, FF), no failing scan chain, no unknown control output after reset, and the views
check passed. Every fault of checks-faults made its check fail at both grades, the sort power figure's among them.

Sign-off's DRC ran on its own draw of 62 of the 308 windows in each configuration; the other draws of this layout
are in run r39's record.
