r29 to r32: clock gates merged by enable
========================================

Run r28 found 6.65 mW of the sort window's 17.60 mW in the buffers behind the clock gates: synthesis shares each
enable's registers out among ICGx1 gates of five to eight flops, the placer scatters them, and the tree builder
put a BUFx12 behind almost every gate. The fixes were first judged at the clock tree stage, each trial built
from the same placed layout with four threads and measured by the power check on the stage's netlist with
placement parasitics (``make stage-power`` in its final form).

Trials at the clock tree stage
------------------------------

=====================================================  ======  =====  =======  ===========  ========================
Trial                                                   sort    idle   quarter  setup SS ps  what decided it
=====================================================  ======  =====  =======  ===========  ========================
release 1.0.1's tree                                   17.50   1.13   6.36     0.0          reference
every small gate a leaf, no buffer behind it           15.00   1.01   5.64     4.2          clock slew up to 358 ps
the same, BUFx4 and BUFx6f offered                     14.90   0.94   5.46     0.8          clock slew up to 358 ps
gates merged by enable                                 13.40   0.83   4.96     0.4          kept
merged, BUFx4 and BUFx6f offered                       13.40   0.73   4.82     0.4          kept (idle, quarter)
merged, compact gates as leaves                        13.20   0.79   4.82     0.5          clock slew up to 149 ps
merged, power recovery by sizing after repair          13.30   0.71   4.78     0.1          no setup margin left
=====================================================  ======  =====  =======  ===========  ========================

Figures are standard-cell mW. With every small gate as a leaf, 1,368 of the 2,329 gates drove their flops over
more than 60 ps of slew at SS, since one gate's six flops lie up to 115 µm apart. Merging the gates of one
enable, clock and test enable into one at the centre of its flops let the tree builder cluster those flops by
place instead. The power recovery gained 0.1 mW, most of it leakage, and spent the setup slack, so it was left
out.

Run r29
-------

The merge at commit f9b3234 followed each enable back through buffers alone and left 665 gates. Routed, the
sort window drew 13.50 mW (clock network 4.41 mW), idle 5.32% and quarter load 35.92%. ``make signoff
SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS, 29 checks passed, with 31.56 mW in sign-off's power run (goal
33.06), setup +27.8 ps and hold +10.9 ps (``r29_signoff.txt``). The review of the plan (design review, row 32)
then showed that placement had put inverter pairs on scan_en, so gates of one enable sat on 48 test-enable nets.

Run r30
-------

With enables followed through inverters as well, 335 gates are left, against 331 enable and clock pairs in the
synthesized netlist, and the tree has 1,249 buffers on ``clk`` where release 1.0.1 had 2,563. The sort window
fell to 11.998 mW (clock network 2.94 mW), idle 5.65%, quarter load 37.49%. Sign-off at commit 505828c ended
SIGNOFF PASS, 29 checks passed, power 30.11 mW, setup +36.9 ps, hold +11.6 ps (``r30_signoff.txt``).

``make -k checks`` failed in check-views alone::

    FAIL func ss: east inputs on clk, setup: 4 ports, worst margin -16.3 ps at st0_ready (arc 59.9 ps)
    FAIL func ff: east outputs on clk, min delay: 452 ports, worst margin -27.4 ps at st0_req[42] (arc 277.1 ps)

The timing models' latest clock path had grown from 397 to 465 ps at SS: two child SRAMs of the tree builder
were clocked at 509 and 516 ps, 73 ps after the latest flop. Their clock hangs on a leaf of the tree builder's
unit gate, and with its register groups behind merged gates few leaves were left near them: the nearest
leaf's driver stood 63 to 75 µm away, and the SRAMs' buffer stood beside that driver. A partition balanced to the
model's latest clock path would see the east ports miss by up to 27 ps. Sign-off, which times the block flat,
passed.

Run r31
-------

Each SRAM now takes the net of its unit gate's tree that passes nearest its clock pin, counted by every pin on
the net and not only by its driver, and its buffer stands at the centre of the clock pins that it drives. At
the clock tree stage the SRAMs then lie within the flops' spread of arrivals, and the stage's setup slack went
from 1.2 to 16.6 ps. Routed, the latest SRAM clock came 22 ps before the latest flop's at SS (425.9 against
448.0 ps), the sort window drew 11.898 mW, idle 5.70% and quarter load 37.72%, and ``make -k checks`` passed,
check-views among them. Sign-off at commit c9e7e00 ended SIGNOFF PASS, 29 checks passed, power 30.05 mW, setup
+25.8 ps and hold +6.9 ps (``r31_signoff.txt``).

The hold figure was 2.6 ps below release 1.0.1's. Its path runs from rr_data[2] into the ingress skid register,
whose clock comes 35 ps after the mean arrival that the port budget counts from. The layout tool's own extraction
read that corner at 11.4 ps, so the ECO, which pads hold to 10 ps, left it alone. Run r32 gives the ECO a hold
margin of its own, 15 ps.

Run r32
-------

With the ECO's hold margin at 15 ps (commit edac66e), the layout tool read func FF hold at 14.4 ps after the ECO,
and sign-off at 10.6 ps. Nothing before the ECO changed: the global route's figures are those of run r31. Sign-off
ended SIGNOFF PASS, 29 checks passed, power 30.09 mW (goal 33.06), setup +25.8 ps, hold +10.6 ps, drop 1.10% on VDD
and 1.17% on VSS, and ``make -k checks`` passed (``r32_signoff.txt``). runs/signoff.csv holds this run's figures.

=====  ===========  ======  ============  =====  ==========  ===========  ===========================
Run    sort, mW     idle    quarter load  gates  clock bufs  setup/hold   sign-off
=====  ===========  ======  ============  =====  ==========  ===========  ===========================
r28    17.598       6.35%   36.41%        2,329  2,563       +15.0/+9.5   PASS (release 1.0.1, r26)
r29    13.498       5.32%   35.92%        665    1,931       +27.8/+10.9  PASS
r30    11.998       5.65%   37.49%        335    1,249       +36.9/+11.6  PASS, check-views failed
r31    11.898       5.70%   37.72%        335    1,249       +25.8/+6.9   PASS, every own check passed
r32    11.998       5.65%   37.57%        335    1,249       +25.8/+10.6  PASS, every own check passed
=====  ===========  ======  ============  =====  ==========  ===========  ===========================

Setup and hold are sign-off's, func SS and func FF. Not done: the power recovery, the compact leaf gates, and any
change of the ungated root's 10 to 12 levels, which the tree builder sets. The root's power fell anyway, from
0.739 to 0.365 mW on both clocks, since it drives 335 gates in place of 2,329 (run r31's breakdown).
