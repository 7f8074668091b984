Run r40: hold repair and isolation candidates of the release 1.2 layout
=======================================================================

Run r40 rebuilt the release 1.2 design (commit bfb5fc6) with each stage's hold
report written ahead of its repair (commit b727f68). The reports change no cell:
the final DEF is byte-equal to release 1.2's (md5 ab7f6055). ``make
hold-repair-report`` traced every hold cell of the routed layout to the ends that
it delays, and the power columns come from ``make power-breakdown`` on release
1.2's own windows at 1.1 GHz (run r38's activity).

Hold cells by cause
-------------------

.. list-table:: Hold cells of the release 1.2 layout, by the stage that added them and the class of the ends they delay
   :header-rows: 1

   * - Class
     - Clock tree
     - Global route
     - Routing ECO
     - All
     - µm²
     - Sort mW
     - Idle mW
     - Quarter mW
   * - scan shift (SI pins)
     - 2,591
     - 995
     - 1,598
     - 5,184
     - 405.7
     - 0.2531
     - 0.0008
     - 0.0752
   * - west port inputs
     - 874
     - 37
     - 146
     - 1,057
     - 93.0
     - 0.2700
     - 0.0002
     - 0.0710
   * - SRAM inputs
     - 346
     - 20
     - 31
     - 397
     - 31.7
     - 0.0001
     - 0.0001
     - 0.0001
   * - register to register
     - 44
     - 84
     - 160
     - 288
     - 21.2
     - 0.0124
     - 0.0000
     - 0.0117
   * - test port inputs
     - 21
     - 2
     - 2
     - 25
     - 2.1
     - 0.0000
     - 0.0000
     - 0.0000
   * - all
     - 3,876
     - 1,138
     - 1,937
     - 6,951
     - 553.7
     - 0.5356
     - 0.0012
     - 0.1580

East ports, APB ports, resets and crossings had no hold cell. 47 cells of the
clock tree stage were removed again by later repair. The masters were 5,339
BUFx2 (2 LVT and 3 SLVT) and 1,612 BUFx4. A cell counts in the class of the worst
end that it delays in any stage's report. 1,775 cells, whose ends were in no
report because they were already buffered when the report was written, were
classed by their end pins alone.

Hold misses before repair
-------------------------

The clock tree stage's repair counted 2,648 endpoints below its 10 ps margin
(2,675 end pins in its report, where an SRAM counts by pin). The medians of each
class at FF, as the layout tool times them:

.. list-table:: Ends below the hold margin before the clock tree stage's repair (ps, medians, FF)
   :header-rows: 1

   * - Class
     - Ends
     - Worst slack
     - Slack
     - Launch clock
     - Clock to output
     - Data
     - Capture clock
     - Pessimism removed
     - Hold time
   * - scan shift
     - 2,025
     - -20.3
     - 5.5
     - 222.3
     - 40.5
     - 0.2
     - 258.6
     - -14.3
     - 6.0
   * - west port
     - 550
     - -26.1
     - -21.1
     - 223.4
     - 0.0
     - 31.6
     - 262.0
     - 0.0
     - 6.5
   * - SRAM input
     - 93
     - -2.5
     - 3.8
     - 225.4
     - 40.7
     - 52.2
     - 278.4
     - -20.1
     - 50.0
   * - test port
     - 7
     - -39.9
     - -24.6
     - 387.1
     - 0.0
     - 52.0
     - 450.9
     - 0.0
     - 3.2

Every slack also pays the 8 ps hold uncertainty. The routing ECO, with its 15 ps
margin, found 873 ends below it, 859 of them scan inputs at a median of 13.8 ps,
and gave them 1,937 cells. No end of the extracted layout was below 8.2 ps before
that repair.

The causes:

- Scan shift. The chains were stitched by place before the tree existed, so only
  4,616 of the 13,873 hops joined two flops of one leaf, and 7,329 joined flops
  whose clock paths part three or more levels above the leaves. At FF the 5%
  derates on the parted paths (capture late, launch early) cost up to 36 ps that
  pessimism removal does not return, against a hop of 40 ps clock to output and no
  wire. The nominal skew of the hops is small (90% under 2.6 ps).
- West ports. The inputs' minimum delay is 0 against the mean clock arrival, and
  the west registers stand within 5 ps of that mean. At FF the launch takes the
  reference register's early arrival and the capture the register's late one, with
  no pessimism removed, so every west input pays about 24 ps of derate before its
  hold time and uncertainty. The 256 data bits each feed data_q, skid_data and, for
  64 of them, fret_data, and the repair buffered each end apart (1,057 cells), on
  nets that toggle with every sector.
- SRAM inputs. The SRAM models ask 50 ps of hold at every corner. The misses were
  the write data of the child memories, whose clock was placed at the mean of the
  tree builder's flops.
- Routing ECO. Its 15 ps margin was set from one west input in run r31. On the
  same layout, sign-off's hold at FF is at most 5.9 ps below the layout tool's
  extraction at any end (16,000 ends compared: SRAM inputs 5.9, scan inputs 4.1,
  registers 4.0, west inputs 3.7, test inputs 2.5 ps), so 8 ps of the margin paid
  for nothing.
- Repair itself. At global route, 143 ends short by at most 6.1 ps took 1,119
  cells and 493 resized cells, because each cell on a shared output net moves the
  other ends of that net.

Cells that hold repair may use
------------------------------

``make hold-cell-table`` gives the kit's figures at an input slew of 10 ps and a
load of 1 fF:

.. list-table:: Delay per area and per energy of the buffers (FF delay; energy at TT)
   :header-rows: 1

   * - Cell
     - FF ps
     - SS ps
     - µm²
     - ps per µm²
     - fJ a toggle
     - ps per fJ
   * - BUFx2 RVT
     - 14.0
     - 26.3
     - 0.0729
     - 192
     - 0.377
     - 37.1
   * - BUFx4 RVT
     - 18.2
     - 34.5
     - 0.1021
     - 179
     - 0.571
     - 31.9
   * - BUFx3 RVT
     - 13.0
     - 23.8
     - 0.0875
     - 148
     - 0.513
     - 25.2
   * - BUFx2 LVT
     - 11.8
     - 20.3
     - 0.0729
     - 162
     - 0.394
     - 29.9
   * - HB4xp67 RVT (barred)
     - 43.2
     - 90.9
     - 0.1021
     - 423
     - 0.315
     - 137.1
   * - HB1xp67 RVT (barred)
     - 16.2
     - 31.9
     - 0.0583
     - 278
     - 0.191
     - 84.8

BUFx2 RVT, which the repair takes, is the best cell that the flow may use, by area
and by energy. The kit's hold buffers (HBxp67) would give 1.5 to 2.2 times the delay
per area and 2.3 to 3.7 times per energy, but the flow bars every xp cell for its
pin access, and no routed layout with them has been checked by sign-off's DRC, so
the bar stays and the repair keeps its choice.

Isolation candidates
--------------------

In the 1.1 GHz sort window the encoder draws 0.388 mW and the tree builder
0.183 mW with their unit clocks shut (idle: 0.030 mW each), and the APB registers
0.206 to 0.216 mW in every window, idle included (run r37's power by unit). A monitor on the inputs of
u_encode and u_tree through the workload run's sort passes (19,325 cycles) counted
the cycles in which each changed:

.. list-table:: Inputs of the encoder and the tree builder that change in sort passes (workload run, RTL)
   :header-rows: 1

   * - Input
     - Bits
     - Cycles with a change
     - Bit toggles
   * - u_encode.enc_data, u_tree.prim_data (the ingress register data_q)
     - 256
     - 17,178
     - 1,146,805
   * - u_encode.enc_index
     - 32
     - 3
     - 32
   * - u_tree.lane_free
     - 16
     - 106
     - 1,288
   * - u_tree.tree_req_ready
     - 4
     - 106
     - 322
   * - u_tree.prim_last
     - 1
     - 38
     - 38

Every descriptor input (desc_*) and every other input held still. The pclk
registers that APB writes (434 flops of the descriptor, the pass number and the
interrupt enable) were clocked on every pclk edge, with their enables as
multiplexers.

Plan of fixes
-------------

1. Scan chains stitched again at the clock tree stage, after the tree is built and
   before its repair: each chain walks the tree depth first, the flops of one leaf
   by nearest neighbour, and chain 0 keeps the pclk flops. On run r40's tree this
   gives 12,864 hops within one leaf and 169 hops three or more levels apart, with
   42.1 mm of chain wire against 43.0. A trial of the clock tree stage alone left 6
   scan inputs below the margin, and the stage added 1,401 hold cells against 3,923.
2. The clock of child memories 2 and 3 set 30 ps (SS) ahead of the tree builder's
   flops' mean. Their inputs have 49.1 and 59.4 ps of setup at SS and their outputs
   over 250 ps, and their write data were short by at most 14 ps at FF.
3. The routing ECO's hold margin set to 7 ps: the largest gap measured between
   sign-off and the layout tool, 5.9 ps, and 1 ps of guard. The clock tree and global
   route stages keep 10 ps, because from the tree to the extraction 99% of ends lost
   at most 4.7 ps (worst 19.6), which 10 ps covers with the ECO's margin on top.
4. The hold cell stays BUFx2 RVT, as above.
5. West inputs: the derate is inherent to a budget counted from the mean arrival,
   and the west registers already stand at it. Clocking their three gates one level
   earlier (about 24 ps at SS) is limited by the gates' enables from rr_valid, with
   33 to 35 ps of setup at SS, and by sign-off's bound on port registers, 5% of the
   period from the mean. The attempts are judged at global route (runs r41 on).
6. The port budgets' reference registers, which the layout tool times earlier than
   sign-off at the outputs (design review rows 41 and 49): the cause is sought on
   this layout, and the port repair's margins are set from it.
7. RTL change after freeze: the encoder's and the tree builder's inputs held still
   in passes that are not theirs, by an AND with a registered pass-kind term on
   data_q's copies and on lane_free and tree_req_ready, and enc_index and enc_mask
   loaded only in the encode pass, and each APB-written register behind a clock gate
   of its own, enabled by its write. The scatter loop and the key path are
   untouched. The check of section Verification of the specification
   (``make check-isolation``) counts the changes on every input of the two units
   through each pass that is not theirs, and fails on a copy with the isolation tied
   off.

What was not run: the hold of the 1.2 GHz configuration's sign-off is the same
report (hold does not depend on the period), so no separate comparison was made.
