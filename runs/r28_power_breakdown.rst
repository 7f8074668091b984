r28: where the sort window's power goes
=======================================

Run r28 measures the power of the release 1.0.1 layout, built afresh from commit 2d92598 (``make``, 262 s), before
any change for release 1.1. ``make check-power`` gave the figures of run r23 again: 17.598 mW of standard cells
in the sort window, 6.35% idle and 36.41% quarter load. ``make power-breakdown`` then reports each instance's
power on the same netlist, parasitics and activity, and traces the clock network from ``clk`` and ``pclk``
through buffers and clock gates to the flops. The reports are ``build/checks/power/*.breakdown.txt``, with one
row a gate in ``*.gates.tsv``.

======================  ========  ==========  =============  =========  ========
Window (1,024 cycles)   clock     sequential  combinational  leakage    cells
======================  ========  ==========  =============  =========  ========
sort                    8.530     4.967       4.010          0.086      17.598
quarter load            2.920     1.729       1.670          0.087      6.408
idle                    0.791     0.239       0.000          0.091      1.118
======================  ========  ==========  =============  =========  ========

By unit
-------

A clock cell counts with the unit of most flops behind its gate, or with the root above every gate. Other
cells count with the nearest flop, SRAM or output port that they feed. Figures in mW.

==============  =====  =====  =====  =======  ======  ====
Unit            clock  flops  logic  sort     quarter idle
==============  =====  =====  =====  =======  ======  ====
u_scatter       3.592  2.586  1.608  7.786    2.385   0.013
u_lanes         2.582  1.263  0.724  4.570    1.570   0.014
u_ingress       0.637  0.728  0.477  1.842    0.570   0.085
u_histogram     0.989  0.149  0.241  1.380    0.503   0.012
clk root        0.630                0.630    0.630   0.630
output ports                  0.504  0.504    0.137
u_encode        0.002  0.001  0.400  0.403    0.120   0.019
u_registers     0.002  0.204  0.001  0.207    0.207   0.207
u_tree          0.004  0.039  0.102  0.145    0.060   0.026
pclk root       0.109                0.109    0.109   0.109
unattributed                  0.019  0.019    0.111   0.002
top-level flops        0.003         0.003    0.003   0.003
==============  =====  =====  =====  =======  ======  ====

The figures are the timer's by instance. Their clock cells add up to 8.547 mW, where its clock group reads
8.530 mW. Cells that feed no flop, SRAM or output port are unattributed. The simulation runs without delays, so
no figure here counts glitches.

The clock tree
--------------

Synthesis inferred 2,329 ICGx1 gates on 325 enables: it shares each enable's registers out among gates of five
to eight flops (1,995 gates), the most that one ICGx1 drives without a tree. The placer puts each flop beside its
data, so a gate's flops lie up to 115 µm apart. The tree builder put a leaf buffer behind 2,009 gates, a
BUFx12 in LVT for most, since BUFx8 was the smallest that the flow offered it: 2,563 buffers on ``clk``, 2,432
of them leaves, and 1,768 nets with six sinks. The tree is 9 to 11 levels deep, with 408 to 433 ps of latency.

=====================================  ======  ==========  ==========
Part of the clk and pclk trees         cells   sort, mW    rises a cycle
=====================================  ======  ==========  ==========
ungated root and the first gates       239     0.878       1.0
buffers behind gates                   2,496   6.651       0.16 to 0.61
gates behind other gates (ICGx1)       2,204   1.018       0.01 to 0.84
=====================================  ======  ==========  ==========

The buffers behind gates are 78% of the clock network's power in the sort window. The register-group gates of
the encoder, the tree builder and the registers stayed shut through it, as did those units' gates. Of the gates
that the sort uses, the scatter's were open 72% of cycles, the ingress's 48%, the lanes' 13% and the
histogram's 6%.

Flops clocked without a change
------------------------------

The flops saw 2,371 clock edges a cycle, and their output changed at 22% of them. Most of the rest are the
bits of keys that equal the key before, in registers that take a new sector every cycle (the ingress register
and the scatter's key, index and request registers, 1,280 bits) and in the lanes' queue heads (448 bits).
Their enable is right and no gate can save those edges. 79 registers (900 bits, 248 edges a cycle) were
clocked and never changed: 792 bits of the APB registers on ``pclk``, whose enables synthesis left as
multiplexers because the crossing bounds name them, and the ingress's 32-bit encode index, loaded every cycle
of the sort pass.

Idle units
----------

The encoder's logic drew 0.40 mW and the tree builder's 0.10 mW in the sort window, with their flops shut. Both
read the ingress register, which serves the encode, table, key and tree streams and changes every cycle.

Plan of fixes
-------------

==========================================  ==========  ===========================================================
Cause                                        sort, mW    Fix
==========================================  ==========  ===========================================================
a leaf buffer behind every small gate        6.65        merge the gates of one enable, clock and test enable at
                                                         the clock tree stage, each at the centre of its flops,
                                                         and let the tree builder cluster the flops by place
BUFx12 on leaves of six sinks                (in 6.65)   offer BUFx4 and BUFx6f, so that each leaf is sized by
                                                         its load
ungated root, 9 to 11 levels                 0.88        none: the tree builder sets the levels, and the
                                                         merged gates leave them as they were (10 to 12)
APB registers clocked while unchanged        0.21        none in this release: an RTL change after freeze for
                                                         1.2% of the window
ingress encode index loaded every cycle      0.04        none: too small for an RTL change
encoder and tree logic on the shared input   0.50        none in this release: isolating the 256-bit input takes
                                                         the synthesized count from 59,905 to at least 60,161,
                                                         over the 60,000 planned, and an RTL change after freeze
cell sizing off the critical paths           part of     tried at the clock tree stage (power recovery by the
                                             4.01        layout tool), kept only if timing holds
routing ECO without wire parasitics          none        the ECO reads its extraction back (design review row 31)
==========================================  ==========  ===========================================================

The clock tree's trials and the run that carries the fixes are in run r29.
