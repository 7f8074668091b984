r67: release 1.7 built from a clean checkout and its figures recorded
=====================================================================

A clean clone of d6bf24e was built from an empty build folder (``make``, 54m55s, beside other runs), then checked
out at 069dc2e, which adds the bench's and model's tests, the renewed views and text, and built again (``make``,
24m17s: the revision's patch, layout and views and the derivatives' sources and cases; no base or derivative layout
ran again). Its four final DEFs equal the development tree's byte for byte (run r66):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layout
     - SHA-256 of the final DEF
   * - base layers, issue 0x03
     - e98d6f94...43a8e5
   * - full-size block, metal revision 0x02
     - a9678bd9...9cc8
   * - compact derivative
     - 118ba831...702ea
   * - register-file derivative
     - 7d7e8dd4...3780

First release attempt
---------------------

``make signoff-release`` with ``RELEASE_FLAGS="--release --record"`` ended RELEASE FAIL, 0 of 6, within a minute:
sign-off refuses to record in a release ("SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own"), and the first configuration's make stopped earlier on a content stamp
(``mv: cannot stat 'build/stamps/cts.new'``) because the own checks had been started beside it in the same checkout,
where two makes rewrite the same stamps. The own checks now run in the development tree, whose final DEFs are the
same, and the release run has its checkout to itself.

Figures recorded
----------------

The new layouts moved figures by more than the record check's 2% (the base layers' wire from 523,721 to 535,570 µm
and cell area from 10,399.6 to 10,631 µm²), so each configuration ran the checks that carry figures with
``--record`` in a worktree of its own (size, placement, routing, slack, exceptions, power, rebuilt, structure,
crossings and frozen; 4 jobs each, three at a time, about 47 minutes a batch under load). Every check passed in every
configuration, and the merged rows are runs/signoff.csv at the release commit.

.. list-table:: Recorded figures (ns, mW, µm², µm)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Configuration
     - setup
     - hold
     - power
     - cell area
     - wire
     - cells synthesized
   * - kookaburra (base layers, 909 ps)
     - +0.1026
     - +0.0051
     - 29.62
     - 10,631
     - 535,573
     - 60,677
   * - kookaburra_1200mhz (833 ps)
     - +0.0266
     - +0.0051
     - 30.61
     - 10,631
     - 535,573
     - 60,677
   * - kookaburra_eco (full-size block)
     - +0.1026
     - +0.0051
     - 29.62
     - 10,631
     - 535,607
     - 60,605
   * - kookaburra_eco_1200mhz
     - +0.0266
     - +0.0051
     - 30.61
     - 10,631
     - 535,607
     - 60,605
   * - kookaburra_compact
     - +0.0993
     - +0.0085
     - 29.76
     - 10,608
     - 534,897
     - 60,763
   * - kookaburra_compact_rf
     - +0.0961
     - +0.0068
     - 30.15
     - 10,625
     - 525,269
     - 60,697

The register-file derivative's power (30.153 mW, limit 33.06 mW) is the first that its configuration records.
Utilization by sign-off is 54.33% for the full-size block, 63.81% for the compact derivative and 62.48% for the
register-file derivative.
