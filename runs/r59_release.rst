r59 and r60: release 1.5, the compact derivative, from a clean checkout
=======================================================================

Commit 85f8946 was cloned into an empty folder with an empty build folder, and ``make`` built release 1.4's base
layers, release 1.4.1 on them and the compact derivative, with their GDS and hand-off views, in 21 min 55 s. The
final DEFs are byte-equal to the release builds before them and to the derivative's development build:

.. list-table:: Final DEFs of run r59
   :header-rows: 1
   :widths: 30 30 40

   * - Layout
     - md5
     - Equal to
   * - release 1.4, base layers
     - daf76bd1…
     - runs r49 and r50
   * - release 1.4.1, metal revision
     - 4d2fd77b…
     - run r52
   * - release 1.5, compact derivative
     - ca273487…
     - run r58 (development build)

Each configuration then ran with ``SIGNOFF_FLAGS=--release``, one at a time:

::

    make signoff-compact   SIGNOFF PASS kookaburra_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff-eco       SIGNOFF PASS kookaburra_eco: 31 passed; not applicable: antenna, levels, faults
    make signoff           SIGNOFF FAIL kookaburra (not signed off): 29 passed; failed: rebuilt; not applicable: ...
            fail views/kookaburra_shift_ss.lib: 1 entries differ from build/views/kookaburra_shift_ss.lib:
            kookaburra/rst_n/timing/fall_constraint/values (422.94 against 393.96)

The derivative's run holds lock, rebuilt (its views in views/compact), record 30 of 30 and its six goals, among
them a die of 24,198 µm² against 24,200 and 29.90 mW against 33.06. The revision's holds lock, frozen 18 of 18 and
record 30 of 30, with setup +108.7 ps, hold +7.8 ps and 29.48 mW, as in run r52.

The base's configuration failed only its rebuilt check. Since release 1.4.1, views/ has held the revision's views,
and the revision's shift model at SS differs from the base's in one arc, so ``make signoff`` has failed that check
at every commit from a4eea5a on. Commit d685a1f gives the base its own committed views, views/release14, equal to
commit 051fe4a's, and changes nothing that the derivative's or the revision's build reads. Run r60 cloned d685a1f into
another empty folder. Its ``make`` took 22 min 6 s and gave the same three final DEFs byte for byte, and
``make signoff`` with the release bars then passed:

::

    SIGNOFF PASS kookaburra: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  record       30 of 30 items passed, 0 s

Figures of the derivative
-------------------------

.. list-table:: The derivative at 1.1 GHz against the targets (run r59; sign-off unless named)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Result
     - Target
   * - setup at SS, hold at FF, both modes
     - +89.4 ps, +6.8 ps
     - clean
   * - power in the sort window
     - 29.90 mW
     - ≤ 33.06 mW
   * - static drop, VDD and VSS
     - 1.104%, 1.194% (at child SRAMs 2 and 1)
     - ≤ 3%
   * - die
     - 210.384 × 115.020 µm, 24,198 µm²
     - ≤ 24,200 µm²
   * - sort rate, overhead, key latency
     - 2.4995 cycles a key, 995 cycles, 5 cycles
     - ≤ 2.5, ≤ 2,048, ≤ 6
   * - mutants, all and control; coverage, lines and branches
     - 96.7%, 95%; 99.6%, 97.9%
     - ≥ 85%, ≥ 70%; ≥ 90%
   * - sort window, own check
     - 11.698 mW
     - ≤ 11.998 mW
   * - idle and quarter load, own check
     - 6.31%, 38.62%
     - ≤ 15%, ≤ 40%
   * - u_encode, u_tree, own check
     - 0.056, 0.035 mW
     - ≤ 0.060 mW
   * - hold-repair cells, spares apart
     - 1,670
     - ≤ 3,500
   * - SLVT share, gated flops, own checks
     - 11.82%, 97.43%
     - ≤ 32%, ≥ 90%
   * - scatter loop at SS, own check
     - setup +107.8 ps
     - one cycle
   * - spares
     - 57 groups, 975 cells, 112.7 µm², every flop within 20 µm
     - release 1.4's plan

``make -k compact-checks`` (14 min 29 s) and ``make -k compact-checks-faults`` (1 min 48 s) exited 0 in the same
checkout. The checks include the floorplan check against the derivative's own settings, the feed points against
its grid, the views check of its own views, the spare check, the chain walk and shift simulation, and the power,
unit power, SLVT, gating, latency and reset checks. Among the faults, the derivative's floorplan with the base's die
height and its configuration with one VSS point moved each failed, as they must.

Sign-off's DRC drew 53 of the derivative's 264 windows in its own run, and seeds 2 and 3 (``make -j2
compact-drc-seeds``, 11 min 27 s) drew 53 each. All three passed, and together they reached 111 of the 264 windows
(``make drc-windows DRC_REVISION=compact``, in ``r59_drc_windows.txt``). Of the 153 windows not drawn, 46 lie mostly
over an SRAM, 37 on the die's edge and 70 elsewhere.

::

    PASS  drc          3 of 3 items passed, 624 s     (seed 2)
    PASS  drc          3 of 3 items passed, 683 s     (seed 3)
    FIGURE drc_windows_drawn 111 of 264

Testbench
---------

The derivative's testbench is release 1.4.1's with ID's value changed, and nothing else
(``make compact-bench-diff``):

::

    --- eco/src/tb/kookaburra_tb.sv
    +++ compact/src/tb/kookaburra_tb.sv
    @@ -40,7 +40,7 @@
       localparam int SORT_PASSES = 8;
       localparam int TREE_PASS = SORT_PASSES + 1;
       localparam int TABLE_SECTORS = 16;
    -  localparam logic [31:0] ID_VALUE = 32'h4B42_0002;
    +  localparam logic [31:0] ID_VALUE = 32'h4B42_0101;
       localparam real PCLK_PERIOD = 5.0;

On release 1.4.1's RTL the derivative's bench fails with ``register 000 reads 4b420002, expected 4b420101``.

1.2 GHz
-------

No configuration signs the derivative off at 1.2 GHz. A probe of sign-off's slack, clocks, electrical, power and
drop checks at 833 ps on the development build (run r58, the same layout) passed them all, with setup +13.4 ps,
hold +6.8 ps and 30.92 mW against the grade's goal of 36.07 mW. Its bench, goals and DRC at 833 ps were not run.

Not done
--------

The derivative's layout was signed off at 1.1 GHz only. Its feed points were analysed only in its own three rows,
not in the base's two rows that a partition keeping the base's bumps would land on it. The rise of its west-input
hold cells over the base's (1,392 against 942) was not traced.

The lines of the four whole sign-offs of runs r59 and r60 are in ``r59_release.txt``.
