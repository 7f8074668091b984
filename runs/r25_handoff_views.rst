r25: hand-off views by mode, and sign-off on the same layout
============================================================

Run r25 is ``make`` and then ``make signoff`` on the design at commit ee7dd59 (doc/design_review.rst was being
edited; the release commit 2967610 adds only that). It renews the hand-off views of the signed-off layout of run
r23 and checks them: the layout stages are unchanged, and the final stage, which now also prints its timing, wrote
a DEF and a database byte for byte equal to the earlier build's (compared with md5sum). The excerpt of the sign-off
is in ``r25_signoff.txt``.

Sign-off
--------

The verdict was SIGNOFF PASS: 30 checks passed, none failed, and frozen, antenna, levels and faults had nothing to
judge (25 min 44 s). rebuilt passed 7 of 7 (the LEF, the three functional and the three shift models equal a fresh
build) and record 30 of 30 against runs/signoff.csv of run r23, so no main figure moved and the record was not
written again. The figures are those of run r23: setup +15.0 ps, hold +9.5 ps, power 35.65 mW, wire length
538,240 µm, 59,905 cells.

Mutants, by the main bench alone: 96.7% over all modules and 95.0% in control logic. Mutant 90 (keys_in_done's
reset value inverted) was settled as changing no output and redrawn; mutant 18 was caught by the clock-activity
bench and mutant 103 survived, as listed in the README.

Hand-off views
--------------

Each mode's constraints were written as the final session expands them, and ``make check-views`` read each at SS
and FF into a session with only the hand-off netlist, that corner's SPEF and the kit's libraries. The reference is
build/final/kookaburra.timing.txt, which the final stage writes on parasitics extracted after the fillers.

.. list-table:: Worst slack in ps, final stage against the hand-off views (make check-views)
   :header-rows: 1

   * - Mode, corner
     - setup, final
     - setup, views
     - hold, final
     - hold, views
   * - func, SS
     - 5.3
     - 5.26
     - 22.6
     - 22.57
   * - func, FF
     - 247.5
     - 247.54
     - 9.8
     - 9.77
   * - shift, SS
     - 575.7
     - 575.72
     - 22.6
     - 22.57
   * - shift, FF
     - 758.3
     - 758.26
     - 9.8
     - 9.77

The layout tool's extraction reads func SS setup 9.7 ps lower than sign-off's own (+15.0 ps). Both are positive;
the hand-off SPEF is the layout tool's.

Reset ports in the functional models: no hold arc, and a setup figure at a transition of 0 ps of 86.75, 57.83 and
41.76 ps for rst_n and 78.05, 50.14 and 37.28 ps for presetn at SS, TT and FF. At the transition the hand-off
session computes at the port (11.6 ps at SS), the model gives 90.82 ps for rst_n against the session's 90.64 ps.

Drivers without parasitics: 224 in each corner, all without a load. 210 are nets of one pin (full-adder carry
outputs, 146, and bits 255:192 of the bounds SRAM's read port, 64) and 14 are full-adder outputs on no net (5 CON
and 9 SN) that the timing repair's rebuilt cones leave behind. The count follows the layout: 216 on the floorplan,
219 after placement and 224 after the clock tree's repair. The 219 given for runs r23 and r24 was a figure of run
r21's layout (commit 80d0716), rebuilt for this reading, which gives 219 again; r24's own log gives 224.

``make check-views`` and ``make check-views-fault`` passed on this build: the fault copies (a pin off its edge, a
model without a port, a reset hold arc, a shift model without a scan_out arc, constraints with clk at 900 ps, a
source line, a path, and a SPEF without one net) each failed the check with the expected message.
