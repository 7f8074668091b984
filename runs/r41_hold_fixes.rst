Runs r41 to r45: hold mended at its causes, with the isolated encoder and tree builder
===================================================================================

These runs build the RTL with the encoder's and tree builder's inputs isolated and
the APB write gates (specification, section RTL freeze), and take the fixes of run
r40's plan one run at a time. Each was built to the routed layout at 833 ps and
judged by ``make hold-repair-report``, the stage reports and, where named, the
power check at 909 ps.

.. list-table:: Hold cells by the stage that added them, and the layout tool's worst slack after the routing ECO at 833 ps
   :header-rows: 1

   * - Run
     - Change
     - Clock tree
     - Global route
     - Routing ECO
     - All
     - Setup SS
     - Hold FF
   * - r40
     - release 1.2, rebuilt with the reports
     - 3,876
     - 1,138
     - 1,937
     - 6,951
     - +18.8
     - +14.9
   * - r41
     - RTL change, chains in the tree's order, child memories 2 and 3 clocked 30 ps early, ECO hold margin 7 ps
     - 1,224
     - 1,281
     - 132
     - 2,637
     - +9.8
     - +10.0
   * - r42
     - and hold repair of missed ends only, at the clock tree and global route
     - 1,068
     - 296
     - 739
     - 2,103
     - +17.7
     - +9.5
   * - r43
     - and two cells behind each west data input, and missed ends only in the ECO
     - 840
     - 107
     - 0
     - 947
     - +16.3
     - +9.4

Run r41 took the scan inputs from 5,184 hold cells to 31 and the SRAM inputs from
397 to 177, but the west inputs rose from 1,057 to 1,658 cells and register-to-register
ends from 288 to 742. At global route 255 ends short by at most 8 ps took 1,221
cells and 283 resized cells: each cell that the repair put on a shared net moved the
net's other ends, which it then padded too. The rr_data paths' setup fell to +9.8 ps
at SS, because the west inputs carried up to five hold cells each.

Run r42 let hold repair mend only the ends that miss its margin (the clock tree stage
and global route), and global route then added 296 cells. The routing ECO, with no end
below its 7 ps margin, padded 818 ends that met it narrowly with 739 cells, against
crosstalk that no sign-off check times (the layout tool's note RSZ-9495). At 909 ps the
power check read 11.298 mW of standard cells in the sort window (idle 4.67%, quarter
38.22%), 97.41% of the flops gated and 8.80% SLVT.

Run r43 put two BUFx2 behind each of the 256 west data inputs' port buffers, ahead of
the two or three registers that each input feeds, and let the ECO mend missed ends
only. The west inputs took 794 cells (512 of them shared), the ECO none, and the
worst west end before the clock tree stage's repair was 5.9 ps short instead of 28.2.

.. list-table:: Hold cells by class, runs r40 and r43
   :header-rows: 1

   * - Class
     - r40
     - r43
   * - scan shift
     - 5,184
     - 18
   * - west port
     - 1,057
     - 794
   * - SRAM input
     - 397
     - 55
   * - register to register
     - 288
     - 66
   * - test, east and APB ports
     - 25
     - 14
   * - all
     - 6,951
     - 947
   * - area, µm²
     - 553.7
     - 73.8

Run r44 built the same layout from the committed flow (final DEF byte-equal to run
r43's) and ran the own checks at both grades and the 1.2 GHz sign-off:

.. list-table:: Run r44, own checks (TT, sort window and ratios)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - Target
   * - standard cells, sort window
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

Every own check passed at both grades (97.41% of flops gated, 8.94% SLVT, scan
shift, chains, isolation, views). Sign-off at 833 ps passed 27 checks, slack among
them (36 of 36 items), and failed three:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer9040/A 0.3268 ns (at most 0.32)
    FAIL  rebuilt      1 of 7 items passed
    FAIL  record       28 of 30 items passed
            fail cell_area_um2: 10399, recorded as 10838 (within 217)
            fail power_mw: 30.324, recorded as 31.623 (within 0.632)

The slew was on scan_en's buffer tree, which both modes hold constant, so the
layout tool read 20 ps there and repaired nothing. With the case analysis lifted it
read 347 ps. The routing ECO now lifts it for one electrical repair (two buffers and
one resized cell), which is run r45. The timing models were renewed from the new
layout, and the record's two misses are the lower area and power, which the next
recorded run renews. The mutants kept one survivor, 106 (the tree-too-deep flag stuck
at 0, caught by ``make check-depth-limit``), at 96.7% of all and 95.0% of control
mutants.

The hold gap between the tools was measured again on this layout, every end under
100 ps at FF in both modes against sign-off's, with no end left out (design review
row 52). It grows with the path: at most 3.1 ps at the 982 ends that the layout tool
reads under 20 ps, 4.8 ps under 40 ps, 7.4 ps at 40 to 60 ps and 9.9 ps at 60 to
100 ps (child memory 3's write data). The ECO keeps its 7 ps margin.

Run r45 is run r44 with the ECO's repair of the test enables' trees. Its sign-off
with ``--record`` renewed runs/signoff.csv: at 909 ps 28 checks passed and only
rebuilt failed, on the timing models of run r44, which were then renewed from this
layout (setup +96.8 ps, hold +9.4 ps, power 29.35 mW against the goal of 33.06); at
833 ps, after the renewal, it ended SIGNOFF PASS with 29 checks (setup +20.8 ps,
hold +9.4 ps, power 30.32 mW against 36.07). Electrical passed in both.
