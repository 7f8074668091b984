r15: first clock tree
=====================

The clock tree was built on the placed design of run r14 (commit a6c48d0), with the flow
stage ``flow/cts.tcl`` as first written: SRAM clock pins taken off their unit gate's net
while the tree is built and joined afterwards to the nearest leaf net of the same gate,
clock wires estimated on M5, LVT buffers, a skew limit of 30 ps, then the SDC read again
with propagated clocks and repair at SS and FF. Parasitics are placement estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (placed, ideal clocks)
     - r15 (tree built)
   * - setup WNS, func, SS
     - +6.6 ps
     - +1.9 ps
   * - setup TNS, func
     - 0
     - 0
   * - hold WNS, func, SS and FF
     - +8.6 ps
     - +10.0 ps
   * - hold WNS, shift
     - not run
     - −19.2 ps (two paths)
   * - SLVT share
     - 19.6%
     - 18.5%

The tree of clk has 13,122 sinks, 2,670 buffers, ten levels, a latency of 367 to 381 ps
and 13.6 ps of skew by the tree builder's own count (70.6 ps between registers by the
timer, over both corners and derates). pclk has 759 sinks, 46 buffers and 137 to 138 ps.
The SRAMs joined leaves 8 to 54 µm from their clock pins.

Two faults were found in the constraints rather than the tree:

* With both scan_en and test_mode free in the layout steps, test_mode joined the clk and
  pclk resets into paths that no mode has (test_mode to pready, −1,990 ps against the
  crossing bound). Repair spent its effort there and left hold repair short. test_mode
  now stays low in the layout steps, and only scan_en stays free.
* In shift mode, rst_n and presetn still reach the first stage of their synchronizers,
  and held no hold exception there (−19.2 ps). The shift constraints now carry the same
  bound and hold exception on those two paths as the functional ones.

A second clock tree with both fixes (same commit as the fixes) gave func setup +1.2 ps,
TNS 0 and hold +10.0 ps, and shift hold +10.0 ps. Shift setup then missed by 1,541 ps on the
two synchronizer paths, because the shift constraints had also bounded them by one core
period, below their 2 ns port delay. That bound was taken out again, leaving only the hold
exception, which has not been timed since. During that tree's repair, with scan_en free,
setup also missed by 116 ps from scan_en into the SE pins of pclk flip-flops, which the
crossing bound from clk to pclk covers in neither mode. This is listed and not yet resolved.

Both fixes are in the stage inputs, so the next run rebuilds placement and the tree.
Global routing, detailed routing, the ECO stage, fill and the GDS have been written as
flow stages but have not been run yet.

Global routing then ran on the second tree (run r16, ``make build/route/global.odb``): func
setup +23.5 ps, TNS 0, hold +8.3 ps on global-route estimates, design area 15,449 µm² (58%).
The stage's overflow check found no overflow message in the router's log, but the log
names no overflow figure either, so that check has not been seen to fail.
