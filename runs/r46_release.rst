r46: release 1.3 from a clean checkout
======================================

Run r46 is the release build of release 1.3. A fresh clone of commit 22702f3, beside the project's other checkouts
and with an empty build folder, ran ``make`` (305 s) and ``make signoff SIGNOFF_FLAGS=--release`` (1,516 s), then
``make signoff-1200mhz SIGNOFF_FLAGS=--release`` (1,718 s), while ``make -k -j3 checks``, ``make power-breakdown``,
the same at ``GRADE=1200mhz``, ``make cell-kinds``, ``make hold-repair-report``, ``make runs/routed.png`` and ``make
-k checks-faults`` at both grades ran in the same checkout, each with exit 0. The clean build's final DEF equals
run r45's byte for byte (md5sum 5c777897…). Excerpts are in ``r46_release.txt`` and ``r46_checks.txt``.

1.1 GHz, signoff/kookaburra.toml: SIGNOFF PASS with the release bars. 30 checks passed, none failed, lock 3 of 3,
rebuilt 7 of 7 (the LEF equal to release 1.1's), goals 5 of 5 (power_mw 29.35 against 33.06), record 30 of 30
against run r45's rows in runs/signoff.csv. Setup +96.8 ps, hold +9.4 ps, worst static drop 1.161% (VSS).

1.2 GHz, signoff/kookaburra_1200mhz.toml: SIGNOFF PASS with the release bars. 30 checks passed, none failed, goals 7
of 7 (power_mw 30.32 against 36.07, period and crossing bounds at 0.833 ns), record 30 of 30. Setup +20.8 ps, hold
+9.4 ps, worst static drop 1.165% (VSS).

In both, mutants by the main bench alone: 29 of 30 (96.7%) and 19 of 20 in control logic (95%). The survivors are
number 18, the scatter index stage's clock gate held open, which only the clock-activity bench sees, and number
106, the tree-too-deep flag stuck at 0, which ``make check-depth-limit`` sees. Two others were proved equivalent
(2 and 90). No drawn mutant turned the isolation off. Coverage 99.60% of lines and 97.89% of branches.

.. list-table:: Own checks of run r46
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - Target
   * - standard cells, sort window at TT
     - 11.198 mW
     - 12.198 mW
     - 11.998 and 13.09 mW
   * - idle / sort
     - 4.72%
     - 4.49%
     - 15%
   * - quarter load / sort
     - 38.11%
     - 37.94%
     - 40%
   * - u_encode, u_tree in the sort window
     - 0.044, 0.033 mW
     - 0.046, 0.034 mW
     - 0.060 mW (0.065 at 1.2 GHz)
   * - key latency
     - 5 cycles
     - 5 cycles
     - 6
   * - scatter loop, setup at SS
     - +112.6 ps
     - +36.6 ps
     - met
   * - flops behind clock gates, SLVT share
     - 97.41%, 8.94%
     - same layout
     - 90%, 32%

Hold cells over every stage are 947 (73.8 µm²): 840 from the clock tree stage, 512 of them the west data inputs'
shared cells, 107 from global route and none from the routing ECO. They draw 0.253 mW in the 1.1 GHz sort window.
Scan shift, isolation, chains, reset X, the clock tree, scan_en timing, the views at both periods and the tree
depth limit passed, and every fault of checks-faults made its check fail at both grades.

Sign-off's DRC ran on its own draw of 62 of the 308 windows in each configuration; the other draws of this layout
are in run r47's record.

CI in a fresh clone of commit fde9b38, whose test cases equal this checkout's, then failed the model's check on
the unit power check's fault case, committed under a .txt name that the check reserves for generated cases. Commit
9d343ff renames it, and run r48 repeated the release there.
