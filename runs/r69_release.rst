r69: release 1.7's release run over every configuration
========================================================

A clean clone of 95d7a5b was built from an empty build folder (``make``, 47m48s, exit 0). Its four final DEFs equal
those of runs r67 and r68 byte for byte (base layers e98d6f94..., metal revision a9678bd9..., compact derivative
118ba831..., register-file derivative 7d7e8dd4...), and ``git status`` was clean. 95d7a5b differs from r68's
66ec334 only in documents, run records and the project's own row in signoff/pending. The checkout then ran ``make
signoff-release SIGNOFF_JOBS=12`` with the release bars, one configuration at a time, with the checkout to itself
(10,621 s, exit 0). The record is runs/r69_release.txt.

.. list-table::
   :header-rows: 1
   :widths: 26 30 24 20

   * - Configuration
     - Verdict
     - Setup / hold, drop VDD / VSS
     - Mutants, all / control
   * - kookaburra
     - SIGNOFF PASS, 30 passed
     - +102.6 / +5.1 ps, 1.092% / 1.161%
     - 96.7% / 90%
   * - kookaburra_1200mhz
     - SIGNOFF PASS, 30 passed
     - +26.6 / +5.1 ps, 1.096% / 1.165%
     - 96.7% / 90%
   * - kookaburra_eco
     - SIGNOFF PASS, 31 passed
     - +102.6 / +5.1 ps, 1.092% / 1.161%
     - 96.7% / 90%
   * - kookaburra_eco_1200mhz
     - SIGNOFF PASS, 31 passed
     - +26.6 / +5.1 ps, 1.096% / 1.165%
     - 96.7% / 90%
   * - kookaburra_compact
     - SIGNOFF PASS, 30 passed
     - +99.3 / +8.5 ps, 1.101% / 1.191%
     - 96.7% / 90%
   * - kookaburra_compact_rf
     - SIGNOFF PASS, 30 passed
     - +96.1 / +6.8 ps, 0.937% / 0.959%
     - 96.7% / 90%

The record ends "RELEASE PASS: 6 of 6 configurations SIGNOFF PASS", and every configuration's record check passed
against runs/signoff.csv (30 of 30). Power by sign-off is 29.62 and 30.61 mW for the full-size block at 909 and 833
ps, 29.76 mW for the compact derivative and 30.15 mW for the register-file derivative. Every configuration's bench
gives 6,116 cycles for 2,048 keys and 11,235 for 4,096 (2.4995 cycles a key, 995 cycles of overhead), key latency
at most 5, and coverage 99.6% of lines and 98.0% of branches. The same three mutants survive the main bench in each
configuration, as in run r68: u_scatter's index gate enable stuck at 1 (number 18; 19 in the register-file
derivative's draw), the results' load condition stuck at 1 (95) and the tree-too-deep flag stuck at 0 (107).

DRC draws
---------

Sign-off's DRC drew 62 of the full-size die's 308 windows and 53 of each derivative's 264, clean. In the development
tree, whose final DEFs are the same, sign-off's drc check ran alone on other draws while the release run went on:
``--seed 2`` and ``--seed 3`` on the metal revision (``signoff/kookaburra_eco.toml``, 1,158 s and 1,114 s at 4
jobs) and, after the release run, on the base layers (``signoff/kookaburra.toml``, 1,065 s and 991 s), and ``--seed
2`` on each derivative (1,616 s and 1,674 s at 2 jobs), each PASS. With the release run's own draw copied beside
them, ``make drc-windows`` (without and with ``DRC_REVISION=eco``) and ``make compact-drc-windows`` counted the
windows reached together:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Layout
     - Windows drawn, all clean
     - Not drawn: over a macro, on the die's edge, other
   * - base layers
     - 134 of 308
     - 46, 41, 87
   * - full-size block (metal revision)
     - 134 of 308
     - 46, 41, 87
   * - compact derivative
     - 90 of 264
     - 44, 37, 93
   * - register-file derivative
     - 88 of 264
     - 42, 41, 93

The seeds draw the same windows on the base layers as on the metal revision, whose die is the same.

Own checks
----------

No own check ran in this run. CI (``.ci/run`` in a fresh clone of cb4cf05, empty HOME) ended with exit 0 in 1,341
s. They ran on the same final DEFs in run r68: every one passes except the compact
derivative's u_tree unit power, 0.067 of 0.060 mW, the one row in signoff/pending.
