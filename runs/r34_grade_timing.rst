r34: the release 1.1 layout timed at 833 ps
============================================

Run r34 times the release 1.1 layout, built afresh from commit 980fe0f (``make``, final DEF equal to run r33's), at
the 1.2 GHz grade's core period of 833 ps, before any change for that grade. The constraints now take the core
period as a variable (``CORE_PERIOD``; 909 ps by default), and ``signoff/kookaburra_1200mhz.toml`` sets it to 833 ps
in both modes.

What was run
------------

- ``signoff run signoff/kookaburra_1200mhz.toml --only timing`` on that layout: SIGNOFF FAIL on ``slack`` alone,
  ``setup/func/SS`` -50.2 ps from ``u_scatter.u_bin_pointers.bin_pointer[164]`` to ``bin_pointer[191]``, 581 of
  28,641 endpoints missing by 8.856 ns in all. Hold passed at every corner: +10.6 ps at FF, ``scan_in[7]`` into a bin
  pointer's scan input. The ``clocks``, ``electrical``, ``sdc`` and ``corners`` checks passed; the figures read
  ``period_ns=0.833`` and ``max_delays_ns=0.833``.
- ``scripts/timing_classes.tcl`` (``CORE_PERIOD=833``) sorts every endpoint's worst path into classes by cause and
  gives each class's failing count, worst and total negative slack, and the make-up of its worst path. It ran twice
  on the same DEF: in the layout tool with the layout tool's own extraction (the views' SPEFs), and in OpenROAD with
  sign-off's parasitics from the run above (``parasitics/SS.spef`` and ``FF.spef``). The tables below are printed by
  ``scripts/timing_class_table.py`` from the two class reports.

Setup at SS, classes that fail
------------------------------

The layout tool's extraction reads every class worse than sign-off's, by 1.8 ps (east inputs) to 19 ps (register to
encoder); on the worst path, the scatter loop, by 5.7 ps, as at 909 ps in run r32.

=============================== =============== ======== ======== ================= ======== ========
class                           layout: failing worst ps total ps sign-off: failing worst ps total ps
=============================== =============== ======== ======== ================= ======== ========
SRAM input                      189             -48.5    -4887.9  169               -39.0    -2720.1
clock gate enable               9               -29.6    -117.2   7                 -17.8    -56.1
east input                      59              -30.2    -597.3   46                -28.4    -404.5
scatter loop                    23              -55.9    -596.3   18                -50.2    -477.7
unit u_encode to u_encode       174             -54.9    -3875.6  152               -44.1    -2405.1
unit u_histogram to u_histogram 18              -51.9    -192.6   4                 -43.0    -123.7
unit u_ingress to u_encode      31              -44.8    -364.8   19                -37.7    -203.0
unit u_ingress to u_ingress     4               -44.0    -71.5    3                 -40.1    -59.1
unit u_ingress to u_scatter     32              -31.3    -403.8   18                -24.4    -190.1
unit u_registers to u_encode    13              -38.4    -187.0   3                 -19.4    -37.0
unit u_registers to u_histogram 5               -42.2    -117.2   4                 -33.8    -80.4
unit u_registers to u_ingress   3               -14.9    -18.4    1                 -10.2    -10.2
unit u_registers to u_scatter   18              -48.2    -277.0   8                 -38.3    -136.3
unit u_registers to u_tree      2               -21.8    -27.3    1                 -11.9    -11.9
unit u_scatter to u_scatter     54              -38.6    -1129.0  41                -33.0    -788.2
unit u_tree to u_tree           134             -40.1    -2276.2  97                -31.5    -1287.9
west output                     1               -3.1     -3.1     0                 45.5     0.0
=============================== =============== ======== ======== ================= ======== ========

Make-up of each class's worst path, from sign-off's parasitics: cells on the path with the launching flop, their
threshold flavours, cell and wire delay (the launching flop's clock-to-output counted as cell delay), the capture
clock's arrival less the launch clock's (both late, without derates) and the largest fanout on the path.

=============================== ===== ======= ======= ======= ======= ====== ===============================================================================================================
class                           cells R/L/SL  cell ps wire ps skew ps fanout worst path
=============================== ===== ======= ======= ======= ======= ====== ===============================================================================================================
SRAM input                      20    2/6/12  736.1   14.4    -28.8   43     u_tree.state[1]$_DFFE_PP_/QN to u_tree.u_bounds.u_macro/wd_in[30]
clock gate enable               15    2/9/4   595.3   6.8     -112.1  6      u_lanes.g_lane[0].u_queue.body_count[1]$_DFFE_PP_/QN to clockgate$_1208/ENA
east input                      9     4/0/5   344.2   35.1    -       22     st2_ready to u_lanes.g_lane[2].u_queue.head_req[93]$_DFFE_PP_/D
scatter loop                    20    2/9/9   812.4   3.6     -0.6    4      u_scatter.u_bin_pointers.bin_pointer[164]$_DFFE_PP_/QN to u_scatter.u_bin_pointers.bin_pointer[191]$_DFFE_PP_/D
unit u_encode to u_encode       20    4/8/8   810.8   2.9     0.9     12     u_encode.stage1_small[66]$_DFFE_PP_/QN to u_encode.stage2_mantissa[20]$_DFFE_PP_/D
unit u_histogram to u_histogram 16    8/8/0   784.9   3.8     0.8     4      u_histogram.accumulator[795]$_DFFE_PP_/QN to u_histogram.work_index[1]$_DFFE_PP_/D
unit u_ingress to u_encode      15    4/11/0  781.3   6.4     -4.1    28     u_ingress.data_q[87]$_DFFE_PP_/QN to u_encode.stage1_small[58]$_DFFE_PP_/D
unit u_ingress to u_ingress     22    0/11/11 808.7   2.9     -0.4    4      u_ingress.next_index[2]$_DFFE_PP_/QN to u_ingress.next_index[31]$_DFFE_PP_/D
unit u_ingress to u_scatter     16    10/3/3  745.3   13.9    11.0    35     u_ingress.tbl_bin[2]$_DFFE_PP_/QN to u_scatter.u_bin_pointers.running_sum[30]$_DFFE_PP_/D
unit u_registers to u_encode    18    1/9/8   766.9   7.8     2.1     5      u_registers.u_core.desc_key_base[10]$_DFFE_PP_/QN to u_encode.stage3_address[43]$_DFFE_PP_/D
unit u_registers to u_histogram 22    1/13/8  765.5   4.9     0.7     6      u_registers.u_core.desc_pcount[0]$_DFFE_PP_/QN to u_histogram.zero_address[43]$_DFFE_PP_/D
unit u_registers to u_ingress   20    2/10/8  728.2   16.0    -8.0    33     u_registers.u_core.desc_p[2]$_DFFE_PP_/QN to u_ingress.span[33]$_DFFE_PP_/D
unit u_registers to u_scatter   21    3/12/6  758.6   3.2     -0.6    5      u_registers.u_core.desc_s[0]$_DFFE_PP_/QN to u_scatter.block_boundary[244]$_DFFE_PP_/D
unit u_registers to u_tree      17    2/12/3  750.9   2.7     10.8    6      u_registers.u_core.desc_node_base[12]$_DFFE_PP_/QN to u_tree.node_address[43]$_DFFE_PP_/D
unit u_scatter to u_scatter     18    2/15/1  768.0   1.4     -4.3    1      u_scatter.block_boundary[143]$_DFFE_PP_/QN to u_scatter.block_reached[18]$_DFFE_PP_/D
unit u_tree to u_tree           23    0/7/16  770.4   4.6     -11.9   6      u_tree.node_address[4]$_DFFE_PP_/QN to u_tree.tree_req[219]$_DFFE_PP_/D
west output                     7     2/2/3   340.6   25.3    -       3      u_core_reset.sync$_DFF_P_/QN to rr_ready
=============================== ===== ======= ======= ======= ======= ====== ===============================================================================================================

No class is bound by wire: the longest wire share is 35 ps (east inputs, a port net). Every internal class is 15 to
23 cells deep at 34 to 52 ps a cell. Most worst paths already hold 3 to 16 SLVT cells, but the histogram's and
the ingress to encoder path hold none, and fanouts of 28 to 43 sit on the SRAM input, ingress and register paths.
The scatter loop's worst path is the pointer increment's ripple carry, 17 OR gates in series and an XOR. Its
launching flops, and those of most classes, are SDFHx1 RVT, at 114 to 141 ps clock-to-output; layout may not
resize a scan flop.

Classes that pass at SS: SRAM outputs (+24.2 ps), east outputs (+55.7 ps), west inputs (+60.0 ps), west output
``rr_ready`` (+45.5 ps; the layout tool reads -3.1 ps), test outputs (+68.2 ps), and the reset bound (rst_n into its
synchronizer, +745.3 ps) and crossing bounds (clk and pclk, +513.7 ps) of one core period. Those two figures come
from a second pass over every endpoint (``CLASS_SLACK_MAX=100000``).

Hold at FF
----------

No class fails. The closest, from sign-off's parasitics: ``u_lanes`` to ``u_lanes`` +13.3 ps, test inputs
+14.1 ps, west inputs +14.4 ps, the scatter loop +15.3 ps, east inputs +15.5 ps, SRAM inputs +23.3 ps. The layout
tool reads them 0.1 to 1.5 ps better. Sign-off's own hold figure, +10.6 ps on ``scan_in[7]``, lies 3.5 ps below the
class report's test inputs on sign-off's parasitics; the cause of that gap was not found, so the class report's
hold figures at ports may read a few ps better than sign-off's.

Plan of fixes by cause
----------------------

1. Logic depth mapped for 909 ps (every internal class). Synthesis and each layout repair aimed at 909 ps with a
   5 ps margin, so paths of 15 to 23 cells stop at about 909 ps. Fix at synthesis and in every stage: the layout is
   built at 833 ps (``implementation_period`` in ``flow/settings.tcl``; synthesis reads the constraints at that
   period too). Judge after the clock tree and at global route.
2. Threshold flavour. The worst paths hold 6 to 15 LVT cells each, and the flops are RVT. Layout's repair swaps
   flavours by slack, so it comes with fix 1; its SLVT share and leakage are counted at 909 ps by the stage power
   check (idle at most 15%, quarter load at most 40%: at 37.57%, about 0.45 mW more leakage in both windows would
   break the quarter figure).
3. Sizing and buffering: the SRAM inputs' worst path has a fanout of 43 (``u_tree.state`` decoding the write
   data), the east inputs 22 (``st2_ready``). Layout's repair at 833 ps, with fix 1.
4. Clock skew. Only two classes show it: the clock gate enables, whose gates are clocked 112 ps before the flops
   that launch their enables (the gates sit at the top of their branch), and the SRAM inputs, clocked 29 ps before
   their launch flops. The SRAM outputs pass by +24.2 ps and the SRAM inputs' hold by +23.3 ps, so an SRAM clock
   delayed by up to about 15 ps would pay. Try only if fixes 1 to 3 leave those classes failing.
5. The scatter loop (one cycle by design; 20 cells, wires 3.6 ps, skew 0.6 ps): skew cannot help a loop among one
   register's bits, and placement has no wire to give back. Flavour and sizing only (fixes 1 to 3); the RTL
   keeps it one cycle.
6. Retiming. Where fixes 1 to 5 leave a class failing, the register-to-encoder and encoder paths
   (``stage1_small`` to ``stage2_mantissa``, which synthesis names as its latest path) could take a stage: key
   latency has one cycle to spare (5 of 6). Not before three layout attempts have missed.
7. Ports. Budgets stay in ps; the east inputs' 9 cells and port wire are the fix's reach (fix 3). Port registers
   may not be skewed beyond 30 ps from the mean.
8. Routing ECO margins. Sign-off read setup 1.8 to 19 ps better than the layout tool in every failing class, and
   hold up to 1.5 ps worse at r34 (4.5 ps at run r31): the ECO keeps its setup margin of 5 ps and its hold margin
   of 15 ps.
9. At 909 ps, every fix is judged by the stage power check: sort-window cells at most 14.96 mW, idle at most 15%,
   quarter at most 40%, gated flops at least 90%, SLVT at most 32%.

The plan above was reviewed as written, while the first layout at 833 ps (run r35) was being built. The review's
findings are rows 37 to 50 of the design review, and this record's figures were corrected where it found them
wrong (cell delay, SLVT, fanout, the loop's structure and the flops).
