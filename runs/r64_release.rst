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
     - SIGNOFF FAIL kookaburra_compact_rf (not signed off): 27 passed; failed: power, ir, goals; not applicable:
       frozen, antenna, levels, faults

The record (build/signoff/release.txt) ends ``RELEASE FAIL: 5 of 6 configurations SIGNOFF PASS``, with two misses,
both the register-file derivative's: its verdict and the make target's exit. Sign-off's 146m52s ran each
configuration in 1,165 to 1,672 s. Releases 1.4, 1.4.1 (both grades) and 1.5 pass again with the release bars. The
register-file derivative passed 27 checks, lock, rebuilt and record (29 of 29 against run r63's rows) among them, and
failed exactly its three pending items: with the release bars an open item fails. Its power and ir checks stop on
the locked limit that gives the memories' power to fakeram7_128x64, and its power goal has no figure without them.

In the same checkout, beside the sign-offs, the register-file derivative's own checks (``make -k compact-rf-checks``)
and their faults (``make -k compact-rf-checks-faults``) exited 0: sort window 11.798 mW, idle 5.58%, quarter load
38.46%, u_encode 0.058 and u_tree 0.037 mW, SLVT 13.15%, 97.44% of flops gated, key latency 5 cycles. Its power probe
(``make compact-rf-power-probe``, sign-off's power and ir checks on a copy of its configuration whose limits name the
register file) passed: 29.913 mW in the sort window and a static drop of 1.11% on VDD and 0.96% on VSS.

After the sign-offs, sign-off's DRC ran on two more draws of the register-file derivative's layout
(``make compact-rf-drc-seeds DRC_SEEDS="2 3"``, 10m16s), and both passed. With the release run's own draw the deck has
reached 113 of the die's 264 windows, all clean (``make compact-rf-drc-windows``); of the 151 windows never drawn,
41 lie mostly over a macro and 38 on the die's edge.

The power probe's fault (``make compact-rf-power-probe-fault``, every memory at 40 mW) made sign-off's ir check fail
as it must, at a drop of 12.00% on VDD and 13.46% on VSS, and the target exited 0.
