r64: release 1.6 from a clean checkout
======================================

A clean clone of commit 5d45ee2 (the design) was built with an empty build folder: ``make`` took 26m48s for the base
layers, the metal-only revision and both compact derivatives. Its final DEFs equal the earlier builds byte for byte:
daf76bd1 (release 1.4), 4d2fd77b (release 1.4.1) and ca273487 (release 1.5), and the register-file derivative's
f6eec687 equals run r63's. The clone was then checked out at 4ebc857, which adds only run r63's record and sign-off
rows and documents, and ``make`` found nothing to do (11 s). ``make signoff-release SIGNOFF_JOBS=8`` then ran every
configuration in signoff/ with the release bars, one at a time.

.. list-table:: Verdicts of make signoff-release
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Verdict line
   * - kookaburra
     - SIGNOFF PASS kookaburra: 30 passed; not applicable: frozen, antenna, levels, faults
   * - kookaburra_1200mhz
     - SIGNOFF PASS kookaburra_1200mhz: 30 passed; not applicable: frozen, antenna, levels, faults
   * - kookaburra_eco
     - SIGNOFF PASS kookaburra_eco: 31 passed; not applicable: antenna, levels, faults
   * - kookaburra_eco_1200mhz
     - SIGNOFF PASS kookaburra_eco_1200mhz: 31 passed; not applicable: antenna, levels, faults
   * - kookaburra_compact
     - SIGNOFF PASS kookaburra_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   * - kookaburra_compact_rf
     - running when this record was written

In the same checkout, beside the sign-offs, the register-file derivative's own checks (``make -k compact-rf-checks``)
and their faults (``make -k compact-rf-checks-faults``) exited 0: sort window 11.798 mW, idle 5.58%, quarter load
38.46%, u_encode 0.058 and u_tree 0.037 mW, SLVT 13.15%, 97.44% of flops gated, key latency 5 cycles. Its power probe
(``make compact-rf-power-probe``, sign-off's power and ir checks on a copy of its configuration whose limits name the
register file) passed: 29.913 mW in the sort window and a static drop of 1.11% on VDD and 0.96% on VSS.
