r50: release 1.4 from a clean checkout of commit 051fe4a
=========================================================

A fresh clone of commit 051fe4a with an empty build folder ran ``make`` (329 s), ``make -k -j3 checks`` and ``make
-k checks-faults`` at both grades, ``make signoff-1200mhz SIGNOFF_FLAGS=--release`` (1,654 s) and ``make signoff
SIGNOFF_FLAGS=--release`` (1,685 s). The final DEF equals run r49's byte for byte. Excerpts are in
``r50_release.txt`` and ``r50_checks.txt``.

The first start of the 1.1 GHz sign-off stopped after one second, because it and the checks, started together,
ran the synthesis stamp's rule at once and one removed the other's temporary file. Synthesis ran again, gave the
same netlist (md5 e6a9bf12…), and no later stage's stamp changed, so the layout stayed run r49's. The sign-off was
started again alone once the 1.2 GHz one had ended.

Both configurations ended SIGNOFF PASS with the release bars, 29 checks passed, record 30 of 30. The lock check was
not applicable in the clone, whose folder has no locked limits beside it. In the development tree ``signoff lock``
passes (LOCK PASS). Every other check ran.

.. list-table:: Sign-off and own checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - setup, hold (sign-off)
     - +108.7 ps, +7.8 ps
     - +32.7 ps, +7.8 ps
   * - power (sign-off, SRAMs at 2.5 mW)
     - 29.48 mW (goal 33.06)
     - 30.46 mW (goal 36.07)
   * - static drop, worst rail
     - 1.158%
     - 1.162%
   * - sort window, idle, quarter (own check)
     - 11.298 mW, 5.47%, 38.75%
     - 12.298 mW, 5.27%, 38.69%
   * - u_encode, u_tree
     - 0.055, 0.058 mW
     - 0.058, 0.061 mW (limit 0.065)
   * - scatter loop setup at SS
     - +126.0 ps
     - +50.0 ps
   * - key latency
     - 5 cycles
     - 5 cycles

Mutants are caught 29 of 30 and 19 of 20 in control logic, with survivors 18 and 106 as in release 1.3.
``make -k checks-faults`` exited 0 at both grades, so every own check failed on its bad input.
