r35 to r37: the layout built at 833 ps
=======================================

Run r34 found every failing class at 833 ps bound by cell delay on paths that synthesis and layout had mapped for
909 ps. Runs r35 to r37 build the layout at 833 ps from synthesis on (``implementation_period`` in the flow
settings) and judge each layout at both periods: sign-off of both configurations and the power check at 909 ps
and 833 ps.

Run r35: synthesis and layout at 833 ps
---------------------------------------

Synthesis at 833 ps gave 60,562 cells (59,912 at 909 ps) and estimated the clock missed by 79 ps at its latest
path, the encoder's ``stage1_small`` to ``stage2_mantissa``. The floorplan stage stopped the first build: it sized
a core by the aspect ratio, whose rows round up by eight, and compared that shape with the frozen core (3,826
against 3,816 sites). The netlist needs 26,667 µm² of core at 53%, and the frozen core has 26,706 µm², so the check
now compares areas.

The layout tool then read func SS setup at +27.2 ps after placement, +3.7 ps after the clock tree, +16.6 ps at
global route and +20.7 ps after the routing ECO, at 833 ps. Sign-off's timing (``--only timing``) passed at both
periods:

====================  ===============  ==============  ==============
Configuration         setup, func SS   hold, func FF   endpoints miss
====================  ===============  ==============  ==============
kookaburra (909 ps)   +98.8 ps         +13.2 ps        0
kookaburra_1200mhz    +22.8 ps         +13.2 ps        0
====================  ===============  ==============  ==============

Synthesis had moved the ports with the netlist: 700 of 823 pins stood elsewhere in the abstract, up to 30 µm from
release 1.1's. Run r36 places every port from release 1.1's abstract instead.

A copy of ``signoff/kookaburra_1200mhz.toml`` without its mode variables, run with ``--only slack,goals`` on this
layout, failed the goal on the period as it must: ``fail period_ns: 0.909 (at most 0.833)``.

Run r36: ports kept
-------------------

The abstract equals release 1.1's. The layout tool read func SS setup +17.4 ps at 833 ps and func FF hold +14.9 ps.
The whole sign-off of ``signoff/kookaburra.toml`` passed (``--record``, 29 passed), but ``make check-views`` failed
the east outputs' min delay in both modes, by up to 18.5 ps at FF:

    FAIL func ff: east outputs on clk, min delay: 452 ports, worst margin -18.5 ps at st1_req[89] (arc 274.0 ps)

The clock tree report gave the cause: two of the four SRAMs behind the tree builder's unit gate were clocked at
508.9 ps at SS, 70 ps after the latest flop (439.7 ps), so the models' latest clock insertion grew by as much. The
SRAM hookup took the net of the gate's tree that passes nearest each SRAM, here a leaf six buffers below the gate,
and each SRAM then sits one more buffer down.

Run r37: SRAM clocks at the flops' mean
---------------------------------------

Each SRAM now takes the net of its gate's tree whose driver's arrival, with the SRAM's own buffer (70 ps at SS in
run r36), comes nearest the mean arrival of the flops behind that gate, and among nets within 15 ps of the best,
the one nearest its clock pin. The choices are made on the tree as built, before any SRAM loads it
(``build/cts/kookaburra.srams.txt`` lists each SRAM's net, distance and error). The SRAMs are now clocked at 367.2
to 439.7 ps at SS, against flops up to 442.7 ps.

============================================  ==========  ==========  ==========
Figure                                        r35         r36         r37
============================================  ==========  ==========  ==========
layout tool, func SS setup at 833 ps          +20.7 ps    +17.4 ps    +18.8 ps
layout tool, func FF hold                     +14.9 ps    +14.9 ps    +14.9 ps
sign-off, setup at 909 ps                     +98.8 ps    +97.6 ps    +96.7 ps
sign-off, hold at FF                          +13.2 ps    +13.0 ps    +13.4 ps
latest SRAM clock against latest flop, SS     not run     +69.2 ps    -3.0 ps
make check-views                              not run     fail        pass
sort-window cells at 909 ps                   12.898 mW   12.498 mW   12.398 mW
clock network at 909 ps                       3.490 mW    3.030 mW    3.030 mW
idle, quarter at 909 ps                       6.19%, 37.90%  6.47%, 38.15%  6.36%, 38.05%
sort-window cells at 833 ps                   14.098 mW   not run     13.498 mW
idle, quarter at 833 ps                       5.94%, 37.58%  not run     6.06%, 37.92%
SLVT share                                    11.19%      12.00%      10.41%
abstract equal to release 1.1's               no          yes         yes
============================================  ==========  ==========  ==========

Release 1.1's layout drew 11.998 mW in the sort window at 909 ps (clock network 2.940 mW, leakage 0.062 mW) with
4.49% SLVT. Run r37's layout draws 0.40 mW more, most of it sequential and combinational power of the deeper
sizing (5.065 and 4.190 mW against 4.946 and 4.040), and its leakage doubles to 0.123 mW. Hold repair added about
7,000 buffers over the stages (3,875 after the clock tree, 1,119 at global route and 1,937 in the routing ECO).

Margins of the routing ECO
--------------------------

Sign-off read setup 2.1 ps above the layout tool at run r35 (+22.8 against +20.7 ps at 833 ps), as it read 5.7 ps
above at run r32, and the ECO's setup repair found nothing to repair (+18.8 ps before it in run r37), so the 5 ps
setup margin is kept and costs nothing. Hold read 1.7 ps below the layout tool at run r35, 3.8 ps at run r32,
4.5 ps at run r31 and 5.0 ps at ``scan_in[7]`` in run r34, so the ECO's hold margin of 15 ps is kept: it left 13.4
ps at sign-off in run r37. The layout tool's figures at the output ports are left out of this: it times their
budgets' reference register 65 ps early (run r34), and why was not found.

What was not tried
------------------

All of the 1.2 GHz grade's targets were met by run r37, so none of the other fixes in run r34's plan was run: no
useful skew, no placement regions, no flop sizing and no retiming. The scatter loop, 20 cells and 50.2 ps short on
release 1.1's layout, passes by +38.8 ps at SS at 833 ps after synthesis at that period, with its RTL unchanged.
