Run r01: clock gates in the first synthesis
===========================================

The first synthesis of the whole design put no clock gate in front of any register group, and came to 83,583
cells (14,753 um2) with 14,526 registers. Only the five unit gates of the RTL were in the netlist, so the share of
flops behind a gate would have rested on them alone.

Cause
-----

Synthesis keeps the multiplexer of any enable that lies on an untimed path or on a path that an exception names.
The synchronized core reset is ORed into every clock gate enable, and in test mode the reset synchronizers are
bypassed, so ``rst_n`` and ``presetn`` reach every enable through the bypass multiplexer. The constraints first
bounded both ports with ``set_max_delay -from`` the port, and later left them without a port delay; either way each
enable counted as excepted or untimed. Trials on the same RTL separated the causes:

========================================================  ===========  =======
Constraints seen by synthesis                             Clock gates  Cells
========================================================  ===========  =======
as first written (port exceptions, clock-pair bounds)     0            83,583
no exception at all                                       2,512        68,866
clock-pair bounds only                                    0            82,960
clock-pair bounds, reset ports with a delay of 0          2,509        73,407
========================================================  ===========  =======

Fix
---

The reset exceptions now name only the first stage of each synchronizer (``-to u_core_reset.meta*/D``), and at
first the synthesis script alone gave both reset ports a delay of 0. Synthesis then gates 13,352 of the 14,526
register bits with 2,509 ICGx1 cells. The clock-pair bounds of one core period stay in place and cost no gate.
Run r10 moved the reset port delays into the constraints themselves.

Not checked here: the share of flops behind a gate in the final netlist, and the power ratios.
