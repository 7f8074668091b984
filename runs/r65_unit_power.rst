r65: the encoder's and tree builder's power in the register-file derivative
===========================================================================

The unit power check read u_encode at 0.091 mW and u_tree at 0.067 mW on the register-file derivative at 6f2391d,
against 0.056 and 0.035 mW on release 1.5's derivative and a limit of 0.060 mW each. Release 1.5's figures are those of
run r59's clean-checkout build of 85f8946. The derivative at 6f2391d was built again (final DEF md5 194004eb…), and its
workload breakdown came out byte-equal to the one the check had read. A third layout differs from it only in placement's
seed (``place_seed`` 2 over the derivative's settings). The fourth is the derivative at 311bd5b, whose register files
take the SRAMs' derate, so that synthesis and every stage after it change. Each layout was built from a clone in a build
folder of its own. The power check ran at 909 ps on all four, and ``scripts/unit_power_trace.py`` split each unit's
logic figure by cell.

::

    python3 scripts/unit_power_trace.py --def BUILD/final/kookaburra.def \
      --vcd BUILD/checks/power/workload.vcd --instances BUILD/checks/power/workload.instances.json \
      --breakdown BUILD/checks/power/workload.breakdown.txt \
      --stage synthesis=BUILD/synth/kookaburra.v --stage "global placement=BUILD/place/global.def" ...

The script repeats the breakdown's search and stops unless it gives the breakdown's logic figure of every unit that
it is asked for. It did so for all eight units on the four layouts, and it stopped as it must when given one
layout's breakdown with another's DEF.

.. list-table:: Sort window at 909 ps, TT
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.5 (r59)
     - Register files at 6f2391d
     - 6f2391d, seed 2
     - Register files at 311bd5b
   * - u_encode (mW)
     - 0.056
     - 0.091
     - 0.070
     - 0.056
   * - of its logic, leakage and switching
     - 0.028, 0.026
     - 0.028, 0.062
     - 0.027, 0.041
     - 0.022, 0.032
   * - switching repeaters shared with the scatter engine
     - 13 cells, 0.013
     - 42 cells, 0.048
     - 23 cells, 0.026
     - 29 cells, 0.025
   * - of them at the same cell count from both units
     - 3 cells, 0.006
     - 19 cells, 0.028
     - 12 cells, 0.017
     - 24 cells, 0.023
   * - u_tree (mW)
     - 0.035
     - 0.067
     - 0.048
     - 0.032
   * - of its logic, leakage and switching
     - 0.032, 0
     - 0.038, 0.026
     - 0.033, 0.011
     - 0.028, 0.001
   * - SLVT cells in u_tree's logic
     - 2,118
     - 2,488
     - 2,073
     - 1,612
   * - shared reset gates one cell from their decode_key bit
     - 145 of 145
     - 113 of 145
     - 141 of 145
     - 145 of 145
   * - switching power of data_q's fan-out, and its share in u_encode and u_tree
     - 0.503, 0.025, 0
     - 0.644, 0.059, 0.026
     - 0.543, 0.039, 0.011
     - 0.473, 0.030, 0.001
   * - register medians, x in µm (data_q, encoder stage 1, decode_key)
     - 13, 26, 77
     - 14, 58, 117
     - 15, 60, 73
     - 14, 29, 62
   * - standard cells in the sort window (make check-power)
     - 11.698
     - 11.698
     - 11.498
     - 11.798

The activity is the same in all four. Each of the 13,881 flops toggles exactly as often in the window, and every
switching cell charged to either unit is driven from the ingress register data_q.

Cause
-----

Each bit of data_q reaches the scatter engine's digit logic and decode_key, and through the isolation gates it also
reaches the encoder and the tree builder. Synthesis merges each isolation gate into the unit's first cell, one or two
cells from the unit's register, while the scatter's loads stand up to seven cells from its own. The breakdown charges
a cell to the nearest register that it feeds, counted in cells, so a repeater of data_q with an encoder or tree gate
among its loads is charged to that unit, although its power is mostly the wire to the scatter's loads.

In the tree builder the switching cells are 8 AND gates of synthesis and 9 repeaters. Each gate is the synchronous
reset term of one data_q bit, which synthesis shares between that bit of the scatter's decode_key and of the tree's
hold registers, where the isolation gate follows it. Both netlists hold 145 such gates that switch in the
window. In release 1.5 each drives its decode_key bit directly and is charged to the scatter. At 6f2391d
decode_key stands 40 µm further east, and the repairs of placement and of the clock tree stage set a buffer in
front of 24 of these bits and a pair of inverters in front of 8. A gate behind one buffer ties, and the scatter takes
it. A gate behind the pair is two cells from a tree register and three from the scatter's, and the tree builder takes
it with the repeaters that drive it::

    _091867_     AND2x2_ASAP7_75t_R  1.72 µW  tree:2 scatter:3
                 loads _091868_ (to u_tree.hold_box[168])
                 and rebuffer5956, rebuffer5957 (to u_scatter.decode_key[168])
    rebuffer263  INVx2_ASAP7_75t_SL  2.23 µW  tree:3 encode:4 scatter:4
                 drives _091867_, three scatter cells and two encoder cells

The tree's leakage rose by 0.005 mW with 370 more SLVT cells, 326 of which synthesis gave as LVT or RVT and the
layout's repairs swapped.

In the encoder at 6f2391d, the cells that it owns alone are unchanged (0.013 mW in both). The rise is in repeaters
shared with the scatter, which stand on longer wires (1,204 against 373 µm of half-perimeter). Global placement arranged
the units differently around the row of register files. The histogram's 896 accumulator flops moved from the east (190
µm) to the south-west corner (22 µm), the encoder's first stage moved 32 µm east into the path of data_q to the scatter,
and decode_key moved 40 µm east. Of the 42 shared repeaters, 19 stand at the same count from an encoder and a scatter
register. The search settles such a tie by the order in which the DEF lists the registers, which is by name, so the
encoder takes every tie with the scatter and the tree builder loses every one.

The other two layouts bear this out. With seed 2, decode_key stands at 73 µm again and u_tree reads 0.048 mW, while
the encoder's first stage stays at 60 µm and u_encode reads 0.070 mW. At 311bd5b the derate gives synthesis another
netlist and placement another arrangement. The accumulator stands at 116 µm, the encoder's first stage at 29 µm and
decode_key at 62 µm, every shared reset gate drives its decode_key bit directly, and the two units read 0.056 and
0.032 mW.

No other cell charged to u_tree switches in the window, neither the wrapper's logic nor its 294 hold cells (86 in
release 1.5).

Fix
---

The attribution follows the breakdown's rule for every cell on all four layouts, so it is not changed. The repeaters'
energy is real, and it moved with the placement. No RTL change that keeps every register cycle for cycle stops
synthesis from sharing the reset term or merging the isolation gates. No flow setting was found that keeps the
encoder and decode_key where release 1.5 had them, and a seed holds only until the netlist or the floorplan changes
again, so none is proposed.

At 311bd5b both figures are under the limit, with no change for them. The margin is thin. u_encode reads 0.056 mW,
of which 0.023 mW is 24 repeaters that it takes from the scatter engine on a tie, and a rearranged placement can move
either figure by 0.03 mW, as the step from release 1.5 to 6f2391d did. The derivative's two figures are to be traced
again with this script whenever its netlist or placement changes.

The rule has a weakness of its own. Ties are settled by instance names, so u_encode takes every tie with the
scatter engine and u_tree loses every one. With each tie shared evenly, u_tree would read 0.063 mW on release 1.5,
0.131 mW at 6f2391d and 0.042 mW at 311bd5b.

Not checked
-----------

The seed-2 layout and the one at 311bd5b were checked only by the layout tool's final timing at 833 ps (setup +17.7
and +15.5 ps at SS, hold +7.5 and +7.3 ps at FF) and the power checks. Neither was signed off, and their hold and
spare figures were not read. Only the sort
window was traced. A cell's first stage is that of the earliest stage output that holds its name, and wire is the
half-perimeter of the cell origins on a net. The layout at 311bd5b has neither ``route_port_budgets`` nor
``west_clock_buffer`` set, which act from global route on, where repairs can add repeaters to data_q's wires.
