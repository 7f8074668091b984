r68: release 1.7's release run
==============================

The clean checkout of run r67 was checked out at 66ec334, which adds only runs/signoff.csv's recorded figures and
run r66's record to 069dc2e, and built again (``make``: nothing to do). Its four final DEFs are unchanged. It then
ran ``make signoff-release SIGNOFF_JOBS=12`` with the release bars, one configuration at a time, with the checkout
to itself. The record is runs/r68_release.txt.

``make signoff-release`` judged the base layers' two configurations, each SIGNOFF PASS with 30 checks passed and
record 30 of 30 (kookaburra 1,864 s, kookaburra_1200mhz 2,257 s). At that point the release run was stopped, before
the derivatives, and the full-size block's metal revision was judged by its own targets with the same bars (``make
signoff-eco`` and ``make signoff-eco-1200mhz``, ``SIGNOFF_FLAGS=--release``), so that the delivered full-size block
would be judged at both grades before the session's end. The release record therefore ends "RELEASE RUNNING: 2 of 6
configurations run", and the compact and register-file derivatives have no whole sign-off in release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - Configuration
     - Verdict
     - Drop, VDD / VSS
     - Mutants, all / control
   * - kookaburra
     - SIGNOFF PASS, 30 passed
     - 1.092% / 1.161%
     - 96.7% / 90%
   * - kookaburra_1200mhz
     - SIGNOFF PASS, 30 passed
     - 1.096% / 1.165%
     - 96.7% / 90%
   * - kookaburra_eco (make signoff-eco)
     - SIGNOFF PASS, 31 passed
     - 1.092% / 1.161%
     - 96.7% / 90%
   * - kookaburra_eco_1200mhz (make signoff-eco-1200mhz)
     - SIGNOFF PASS, 31 passed
     - 1.096% / 1.165%
     - 96.7% / 90%

Mutants 18 (all: u_scatter's index gate enable stuck at 1, which costs power only), 95 (control: the results' load
condition stuck at 1) and 107 (control: the tree-too-deep flag stuck at 0) survive the main bench. Mutant 95 changes
no load: pass_done is a one-cycle pulse that comes only while the core is in RUN (run r66). Survivor 2 of run r66
is caught. Sign-off's DRC drew 62 of the die's 308 windows in each run, clean.

Own checks
----------

The project's own checks and their faults ran in the development tree, whose final DEFs are those of the release
checkout byte for byte (the compact derivative's was rebuilt there by ``make compact-checks`` after a stray run had
overwritten its stages, and came out equal). Each make ended as below; ``make -k checks`` at 909 ps passed in run r66.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Command
     - Exit
     - Result
   * - ``make -k checks-faults``
     - 0
     - every fault fails its check (233 s)
   * - ``make -k checks GRADE=1200mhz``
     - 0
     - sort window 12.498 mW, idle 4.62%, quarter 38.23%, u_encode 0.057 and u_tree 0.037 mW, scatter +39.7 ps (1,647 s)
   * - ``make -k eco-checks``
     - 0
     - the full-size block at 909 ps: as the base layers' (11.398 mW, 4.81%, 38.59%, 0.054 and 0.037 mW), spares 1,145 in 67 groups (1,634 s)
   * - ``make -k eco-checks-faults``
     - 0
     - (285 s)
   * - ``make -k eco-checks GRADE=1200mhz``
     - 0
     - as the base layers' at 1.2 GHz (1,493 s)
   * - ``make -k compact-checks DERIVATIVE=compact``
     - 2
     - **fails** check-unit-power: u_tree 0.067 mW against 0.060 (u_encode 0.048); every other check passes: 11.598 mW, idle 6.19%, quarter 38.44%, SLVT 11.89%, scatter +117.9 ps (1,858 s)
   * - ``make -k compact-checks-faults DERIVATIVE=compact``
     - 0
     - (163 s)
   * - ``make -k compact-checks DERIVATIVE=compact_rf``
     - 0
     - 11.998 mW (at the bound), idle 5.40%, quarter 38.07%, u_encode 0.050 and u_tree 0.037 mW, SLVT 10.43%, scatter +103.9 ps, the collision test (1,335 s)
   * - ``make -k compact-checks-faults DERIVATIVE=compact_rf``
     - 0
     - (192 s)
   * - ``make -k checks-faults GRADE=1200mhz``
     - 0
     - (162 s)

The compact derivative's u_tree figure is a miss of the own check, and stays one. ``scripts/unit_power_trace.py``
on its sort window splits u_tree's 0.063 mW of logic into 0.031 mW of leakage of its own 12,175 cells, which switch
nothing, and 0.031 mW of 17 cells charged as the nearer unit: AND2 and INV gates, with rebuffer155, whose loads are
two or three of u_scatter's against one of u_tree's registers held by its shut gate. Release 1.5's layout of the same
function charged u_tree 0.035 mW. The figure follows placement, as run r65 found for the register-file derivative.

Hold-repair cells were counted by ``scripts/cell_kinds.py`` (``make cell-kinds``) on the release checkout's final
DEFs: 1,557 in the full-size block (base layers and metal revision alike), 1,565 in the compact derivative and 1,017
in the register-file derivative, each under the bound of 3,500. The compact derivative's u_tree miss stands as a
project row in signoff/pending.
