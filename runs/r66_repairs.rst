r66: release 1.7's repairs laid out in the development tree
===========================================================

The three repairs (results kept through a core reset, START refused while core_active reads 1, tree plane
differences taken outward) were laid out in every configuration from an empty build folder: the base layers at
commit 6969565 (``make final``, 8 threads), the metal revision, the compact derivative and the register-file
derivative from a worktree of d6bf24e, whose RTL and flow files are the same, then judged in part before the release
run (run r67).

Floorplan
---------

The first form of the tree repair multiplexed the full 32-bit plane, origin and difference. Its netlist needed a core
of 26,707.8 µm² at 53%, more than the frozen 26,705.9 µm², and the floorplan stopped::

    Error: floorplan.tcl, 54 the netlist needs a core of 26707.8 um2 at the target utilization, more than the
    frozen core's 26705.9 um2

The repair was written again on the unpacked fields: a subnormal unpacks as a zero with exponent 0, so 2^-126 takes
one bit of the exponent and the hidden bit, and a tiny difference packs as a zero of its sign, so 2^-126 takes one
bit of the exponent. Cell area fell from 9,287.1 to 9,275.6 µm² and the core needed to 26,684.0 µm² (run r49:
26,683.0). The origin's subnormal flag is taken from its unpacked exponent and trailing-zero count, with no new
register.

Layouts
-------

.. list-table:: Final stage at 833 ps (the layout's own timing, SS setup and FF hold)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Setup
     - Hold
     - Time
   * - base layers (issue 0x03)
     - +18.6 ps
     - +7.8 ps
     - 9m09s
   * - metal revision (0x4B42_0302)
     - +18.6 ps
     - +7.8 ps
     - patch 236 s
   * - compact derivative
     - +16.6 ps
     - +8.1 ps
     - 15m41s
   * - register-file derivative
     - +18.2 ps
     - +7.5 ps
     - 15m33s

Every detailed route ended with no violation. The two derivatives ran side by side. The metal revision's patch
finder mapped u_histogram.zeroing's new next state onto two spares of group g46 (spare_g46_nor2_2 and
spare_g46_aoi21_0, 39.9 µm of added wire) and moved the two revision ties. Only M1 to M3 changed, and V3 to M9 are
unchanged (build/eco/layers.txt).

Partial sign-off and own checks
-------------------------------

``signoff run signoff/kookaburra.toml --only lock,design,bench,mutants,coverage -j 8`` passed all five in 7m32s:
lines 99.6% and branches 98.0% by the main bench, mutants 93.3% of all and 90.0% of control (limits 85% and 70%).
Three mutants survived:

- 2 (all): a zero origin taken as subnormal (kb_tree_plane, origin_tiny). It keeps every box enclosed but one
  quantum looser, and the bench checked enclosure only. The bench now holds every node of its subnormal tree passes
  to the specification's bytes, with origins of exactly +0 and -0 (commit 5409182); on a copy of the RTL with this
  mutant, fp_special fails with 37 mismatches.
- 95 (control): the results' load condition 'state == RUN && pass_done' stuck at 1. pass_done is a one-cycle pulse
  of the ingress unit, which leaves its IDLE state only on the start that the core raises when it enters RUN, and the
  core stays in RUN until that pulse; both are cleared by the same core reset. The mutant changes no load, so it is
  taken as equivalent, and no test can kill it.
- 107 (control): the tree-too-deep error flag stuck at 0, the survivor that ``make check-depth-limit`` covers (106 in
  earlier draws).

A first run of power and ir on the register-file derivative, in the worktree, failed its workload with 16 mismatches
(unexpected zero stores of pass 8), because that copy's cases had not been written by the derivative's model. With
``make compact-cases DERIVATIVE=compact_rf`` first, ``signoff run signoff/kookaburra_compact_rf.toml --only power,ir``
passed both on the derivative's own locked limits: 30.153 mW in the sort window and a static drop of 0.959%.

``make -k checks`` on the base layers at 909 ps passed every check in 27m28s (beside the runs above): sort window
11.398 mW, idle 4.81%, quarter load 38.59%, u_encode 0.054 and u_tree 0.037 mW, SLVT 11.07%, 97.44% of flops gated,
key latency 5 cycles, scatter loop +115.7 ps at SS, utilization 54.33%, 1,145 spare cells in 67 groups (worst reach
17.9 µm), no unknown control output after reset and every chain shifting.
