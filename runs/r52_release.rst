r52: release 1.4.1 from a clean checkout
========================================

A fresh clone of commit 7458ed6 with an empty build folder ran ``make`` (1,010 s), which builds release 1.4's base
layers and then the metal-only revision on them, ``make -k -j3 eco-checks`` and ``make -k eco-checks-faults`` at
both grades, and ``make signoff-eco SIGNOFF_FLAGS=--release`` (1,848 s). The clone then moved to commit a4eea5a,
which differs only in run records and the revision's 1.2 GHz rows of runs/signoff.csv, and ran ``make
signoff-eco-1200mhz SIGNOFF_FLAGS=--release``. The base layers' final DEF equals run r49's byte for byte (md5
daf76bd1…), and the revision's patch, spares and changed layers equal run r51's. Excerpts are in
``r52_release.txt`` and ``r52_checks.txt``.

1.1 GHz: SIGNOFF PASS with the release bars, 31 checks passed, lock and frozen among them, record 30 of 30, goals
5 of 5. The frozen check found no change in the base layers, pins, pin order, outline, ports, clock tree and the
masks V3 to M9 (18 of 18 items; cells added, removed, resized and moved 0, nets rerouted 8). 1.2 GHz:
SIGNOFF PASS with the release bars, 31 checks passed, lock and frozen among them, record 30 of 30,
goals 7 of 7, setup +32.7 ps, hold +7.8 ps, power 30.46 mW against 36.07, drop 1.162%.

.. list-table:: Release 1.4 (run r50) against release 1.4.1 (run r52)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r50
     - r52
   * - setup, hold at 909 ps (sign-off)
     - +108.7 ps, +7.8 ps
     - +108.7 ps, +7.8 ps
   * - setup at 833 ps (sign-off)
     - +32.7 ps
     - +32.7 ps
   * - power at 909 ps (sign-off)
     - 29.48 mW
     - 29.48 mW
   * - static drop, worst rail
     - 1.158%
     - 1.158% (VSS), VDD 1.087%
   * - sort window, idle, quarter at 909 ps (own check)
     - 11.298 mW, 5.47%, 38.75%
     - 11.298 mW, 5.47%, 38.75%
   * - sort window, idle, quarter at 833 ps (own check)
     - 12.298 mW, 5.27%, 38.69%
     - 12.298 mW, 5.27%, 38.69%
   * - mutants, all and control (main bench)
     - 96.7%, 95%
     - 96.7%, 95%
   * - synthesized cells
     - 60,554
     - 60,542 (the revision's synthesis, the reference of the equivalence check)

The revision's testbench differs from release 1.3's in 73 added and 5 changed lines: ID 0x4B42_0002, pass 8's
zero stores in the expected image and the register run's synthetic pass, a second build in the mixed run without
the driver's zeroing of table 1, whose table sectors the bench streams from its own copy of the tables, and a
check that on each lane a sort pass's zero stores come before its key stores. On release 1.4's RTL and synthesized
netlist 8 of its 12 runs fail, for example ``register 000 reads 4b420001, expected 4b420002`` and ``pass 8: no store
at 85600010460`` (apb and workload runs), while idle, fp_special, tree_sparse and tree_deep, which have no pass 8
and no ID check, pass.

Sign-off's DRC ran on its own draw of 62 windows and on seeds 2 to 6 of the revision's layout, all clean, which
reach 181 of the 308 windows together (``make drc-windows DRC_REVISION=eco``). The window over the two patch gates
beside u_histogram.zeroing (column 15, row 5) was in none of those draws, so the deck has not seen the patch's own
wiring; it stays open.
