r48: release 1.3 from a clean checkout of commit 9d343ff
========================================================

Run r46 built and signed off release 1.3 from commit 22702f3, but CI in a fresh clone of the later commit fde9b38
failed the model's check, which holds every .txt file in tests/cases to the model's output: the unit power
check's fault case had been committed as power_breakdown_release12.txt. Commit 9d343ff renames it (.rpt) and
changes nothing else that a build reads, and CI then passed there (exit 0 in 559 s). Run r48 repeated the
release from a fresh clone of commit 9d343ff with an empty build folder, with the same commands as run r46, so that
the released commit passes CI as well. Excerpts are in ``r48_release.txt`` and ``r48_checks.txt``.

Every command exited 0: ``make`` (410 s), ``make signoff SIGNOFF_FLAGS=--release`` (1,795 s), ``make
signoff-1200mhz SIGNOFF_FLAGS=--release`` (1,825 s), ``make -k -j3 checks`` and ``make -k checks-faults`` at both
grades, the power breakdowns, ``make cell-kinds``, ``make hold-repair-report`` and the layout picture. The final DEF
equals run r46's byte for byte (md5sum 5c777897…), and so do the power ratios, the cell counts and the picture.

1.1 GHz: SIGNOFF PASS with the release bars, 30 checks passed, record 30 of 30, goals 5 of 5 (power_mw 29.35
against 33.06), setup +96.8 ps, hold +9.4 ps, worst static drop 1.161%. 1.2 GHz: SIGNOFF PASS with the release
bars, 30 checks passed, record 30 of 30, goals 7 of 7 (power_mw 30.32 against 36.07), setup +20.8 ps, hold +9.4 ps,
worst static drop 1.165%. Mutants 29 of 30 and 19 of 20 in control logic, survivors 18 and 106, as in run r46.
The own checks gave run r46's figures (runs/r46_release.rst).
