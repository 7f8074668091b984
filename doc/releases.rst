========================
Kookaburra-BVH releases
========================

A release is one commit of the design, built from a clean checkout with an empty build folder and signed off with
the release bars (``SIGNOFF_FLAGS=--release``), where nothing may be open and only the main bench counts for
mutants. The project's own checks and their faults run in the same checkout. Every release below remains signed
off as the design at its commit.

A release run from a clean checkout runs ``make signoff-release``. It runs every configuration in signoff/ with the
release bars, one at a time and each to its end, and writes each one's verdict line, make target, log and time to
build/signoff/release.txt. The run fails unless every verdict line is SIGNOFF PASS, and a configuration that has no
make rule in the release run fails it too. A configuration that is no longer meant to pass is removed from signoff/,
and its reason is given here under the release that removes it.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Design commit
     - Sign-off run
     - Grades
   * - 1.7
     - 95d7a5b
     - r69
     - 1.1 GHz and 1.2 GHz
   * - 1.5 (compact derivative)
     - 85f8946
     - r59
     - 1.1 GHz
   * - 1.4.1
     - a4eea5a
     - r52
     - 1.1 GHz and 1.2 GHz
   * - 1.4
     - 051fe4a
     - r50
     - 1.1 GHz and 1.2 GHz
   * - 1.3
     - 9d343ff
     - r48
     - 1.1 GHz and 1.2 GHz
   * - 1.2
     - bfb5fc6
     - r38
     - 1.1 GHz and 1.2 GHz
   * - 1.1
     - efe8c94
     - r33
     - 1.1 GHz
   * - 1.0.1
     - 2967610
     - r26
     - 1.1 GHz
   * - 1.0
     - 5061d23
     - r24
     - 1.1 GHz

Release 1.7
===========

Release 1.7 repairs three faults of the function that release 1.4.1 and the register-file derivative showed at their
ports, and that every configuration shared, and lays every configuration out again.

- A core reset just after a pass ended could record it as done with its results cleared. The core now writes its
  result registers only when a pass ends, and a core reset leaves them as they are, so STATUS shows either done with
  the pass's own results or aborted (interface specification, sections Completion and Resets).
- A second APB reset as a pass ended, with a START waiting on it, could start a pass from the reset descriptor.
  START is now refused while core_active reads 1, so no request waits on a running pass (interface specification,
  section Resets; integration notes, Recovery).
- Tree child boxes missed their children by up to 2^-125 where a plane or the origin was subnormal. The tree
  builder now replaces a subnormal operand and a difference below 2^-126 on the side that keeps each difference a
  bound in its rounding direction, so every decoded box encloses its child (specification, section Tree). The encode
  pass is unchanged.

Each repair has a test in the main bench that failed on release 1.4.1's RTL (runs reset_core, reset_apb and
fp_special), and the third has the model's tests too. The documents also take ten corrections: the level counters'
own ranges and the pool of 16 of them, START's ignored bits, the primitive sector's rows, the scale exponent of an
infinite extent, the root registers without a root, the irq OR, STRAY_RETURNS, the shortest rst_n, the read engine
after a core reset and a data sector when a core reset ends the stream.

Every configuration has new base layers and a new ID. The full-size block's base layers are issue 0x03 (ID
0x4B42_0301, signoff/kookaburra.toml and kookaburra_1200mhz.toml), and release 1.7's full-size block is their metal
revision 0x02 (ID 0x4B42_0302, signoff/kookaburra_eco.toml and kookaburra_eco_1200mhz.toml), made by the same
metal-only patch flow as release 1.4.1: two spares of group g46 and the revision ties, on M1 to M3 only. The compact
derivative (ID 0x4B42_0401) and the register-file derivative (ID 0x4B42_0501) keep their outlines and settings. The
register-file derivative is now judged on its own locked limits, which count its four register files at 2.5 mW each,
so its power, drop and power goal run on its configuration, and the power probe that stood in for them is gone. No
ECO script or patch became unneeded: the metal revision's flow ran again on the new base layers. The base layers'
committed views moved to views/base_layers.

The floorplan stopped on the repair's first form, whose netlist needed 26,707.8 µm² of core at 53% against the
frozen 26,705.9 µm²; written on the unpacked fields it needs 26,684.0 µm² (run r66). The new layouts' figures moved,
so a partial run of each configuration wrote its figures to runs/signoff.csv before the release run (run r67), which
refuses to write them itself.

Release 1.7 is the design at commit 95d7a5b, built from a clean checkout with an empty build folder, whose four
final DEFs equal run r67's byte for byte, and signed off with the release bars by run r69: ``make signoff-release``
ended RELEASE PASS with all six configurations SIGNOFF PASS, the base layers' two with 30 checks passed, the metal
revision's two with 31 (frozen among them) and each derivative with 30. The compact derivative's own checks pass
except its u_tree figure (0.067 of 0.060 mW, run r68), a listed miss that sign-off does not judge.

The full-size block's sort window draws 11.398 mW at 1.1 GHz and 12.498 mW at 1.2 GHz by the own check, with 1,557
hold-repair cells, 11.07% SLVT and 1,145 spare cells in 67 groups. Sign-off reads setup +102.6 ps and hold +5.1 ps
at 909 ps, +26.6 ps and +5.1 ps at 833 ps, 29.62 and 30.61 mW, mutants 96.7% and 90% by the main bench. At 909 ps
the compact derivative reads +99.3 ps and +8.5 ps, 29.76 mW and a drop of 1.191% on VSS, and the register-file
derivative +96.1 ps and +6.8 ps, 30.15 mW and 0.959% (run r69). CI passed in a fresh clone of cb4cf05 with an empty
HOME (1,341 s, run r69).

Release 1.6, not signed off
===========================

Release 1.6 is a second derivative in release 1.5's slot, with release 1.4.1's function and the kit's two-port
register file fakeregfile_128x64 as the four child memories, on base layers of its own (ID 0x4B42_0201). Its
sources are release 1.5's with the patches in ``compact_rf/``, and its layout runs the base's stage scripts with the
settings of ``flow/compact_rf.tcl`` (specification, sections Register-file memory and Register-file floorplan). Its
testbench is the revision's with ID's value changed, one line, and its model writes the revision's cases byte for
byte. It is not in the table above, because no run has signed it off.

At commit 5d45ee2 its configuration, signoff/kookaburra_compact_rf.toml, ends SIGNOFF OPEN (run r63): 26 checks
passed, setup +99.7 ps and hold +5.6 ps at 909 ps, and power, ir and the power goal stand in signoff/pending. The
locked limits give the memories' 2.5 mW by master and name fakeram7_128x64, which this derivative does not have, and
an included file cannot be overridden, so sign-off stops both checks before they run. For this derivative the
limit misstates the requirement, and ``make compact-rf-power-probe`` runs sign-off's power and ir checks on a copy of
the configuration whose limits name the register file in that line. With the release bars an open item fails, so
release 1.6 cannot pass its configuration until the locked limits name its memories. The release run r64 (a clean checkout of
5d45ee2, then of 4ebc857, which adds only records and documents) ran every configuration with the release bars: the
five others passed again, and release 1.6 passed 27 checks and failed its three pending items.

At 833 ps a probe of slack, clocks, electrical, power and ir passed (setup +23.7 ps, hold +5.6 ps, 30.93 mW,
drop 1.19% on VDD, run r63), but no configuration signs it off at 1.2 GHz.

Its own checks pass: sort window 11.798 mW (limit 11.998), idle 5.58% and quarter load 38.46% of it, u_encode 0.058
and u_tree 0.037 mW, 1,503 hold-repair cells, 13.15% SLVT, 97.44% of flops gated, key latency 5 cycles, the scatter
loop at +115.0 ps, the views check on its own views and the collision test of the register files' two ports. Its
routed utilization is 62.5% by sign-off against release 1.5's 63.8%, and its floorplan does not relieve the tree
group's congestion (run r62).

Release 1.7 lays this derivative out again with its repairs and judges it on locked limits of its own, which name
its register files.

Release 1.6 also brings the release run of every configuration (``make signoff-release``), the trace of the west
inputs' hold cells with two settings that a derivative may turn on (run r61, taken by release 1.6), the trace of the
unit power figures' dependence on placement (run r65), and the README's targets table limited to the current
releases. Releases 1.4, 1.4.1 and 1.5 are unchanged: the release run's clean ``make`` rebuilt their final DEFs byte
for byte (daf76bd1, 4d2fd77b, ca273487).

Release 1.5
===========

Release 1.5 is a compact derivative for a lower slot, 210.384 × 115.020 µm (24,198 µm², 14% below the base's
28,175 µm²), with the base's width, south pins and west and east pin order. It carries release 1.4.1's function on
base layers of its own, and ID reads 0x4B42_0101 (base-layer issue 0x01, metal revision 0x01). It is the design at
commit 85f8946, signed off at 1.1 GHz by run r59 from a clean checkout, whose ``make`` also rebuilt release 1.4's
final DEF and release 1.4.1's byte for byte, and where release 1.4.1 passed sign-off again. Releases 1.4 and 1.4.1
are unchanged and stay signed off. The base layers' configuration failed its rebuilt check in run r59, because
views/ has held release 1.4.1's views since a4eea5a. Commit d685a1f gives them their own copy in views/release14,
and run r60 signed them off again from a clean checkout of it.

The derivative runs the base's stage scripts with its own settings (``flow/compact.tcl``), and its sources are the
base's with the revision's patches and its own (``compact/*.patch``). Its testbench is the revision's with ID's value
changed, one line. The SRAMs' tree group stands on the north edge as in the base, and the histogram pair on the south
edge. Of three floorplans judged at global route, this one left the fewest edges over capacity and routed clean
(runs r55 to r57, specification section Compact derivative). The core starts at 62.4% utilization, and the routed
layout fills 63.8% of it.

At 1.1 GHz the sort window draws 11.698 mW by the own check (limit 11.998), idle 6.31% and quarter load 38.62% of
it, u_encode 0.056 and u_tree 0.035 mW, with 1,670 hold-repair cells and 11.82% SLVT. Sign-off reads setup
+89.4 ps and hold +6.8 ps, 29.90 mW in the sort window and a static drop of at most 1.19%. At 833 ps its timing
also closes (setup +13.4 ps, hold +6.8 ps, 30.92 mW, run r58's probe), but no configuration signs it off at 1.2 GHz.

In run r59 the derivative's own checks and their faults passed (``make -k compact-checks`` and
``make -k compact-checks-faults``), and sign-off's DRC ran clean on its own draw and two more, 111 of its 264
windows. Run r60 rebuilt all three final DEFs byte for byte from a clean checkout of d685a1f, where ``make signoff``
of the base layers ended SIGNOFF PASS with the release bars (30 passed, rebuilt and record among them). CI ran the
test command with exit 0 in 859 s in a fresh clone of commit ef1519d, with an empty HOME. The plan of the derivative
was reviewed before its first layout (design review, rows 65 to 74).

The RTL of this release is the one frozen at commit 7b28bb0, with three reviewed changes of function after it (commit
216a060, release 1.3's isolation of the encoder and tree builder, and release 1.4.1's pass 8 zeroing) and two of
structure (release 1.4's revision ties and the derivative's ID issue field). The README's 1.2 GHz bound of 0.065 mW
on u_encode and u_tree is the 1.1 GHz bound scaled by frequency, which no requirement sets.

Release 1.4.1
=============

Release 1.4.1 is the first metal-only revision, made on release 1.4's base layers with no cell added, removed,
moved or resized. It is the design at commit a4eea5a, signed off by run r52. ID reads 0x4B42_0002.

Pass 8 now zeroes its share of table 1, as passes 0 to 7 zero theirs, so a complete build leaves table 1 zero, and
the driver zeroes it only before the first build after power-up and after an aborted build or a core reset
(integration notes, section Table zeroing). The RTL, model and testbench changes are patches in eco/, which make
applies to a copy of the sources. The testbench changes only where the function does: ID's value, pass 8's zero
stores, a second build without the driver's zeroing in the mixed run, and the order of zero and key stores on each
lane. Its new checks fail on release 1.4's RTL and synthesized netlist in 8 of the 12 runs.

The patch was taken from the revision's synthesis against the base by the changed registers' cones (run r51). It
uses two spares beside u_histogram.zeroing (spare_g45_aoi21_0 and spare_g45_inv_0) and turns revision bits 0 and 1
over. Ten nets were rerouted on M1 to M3, and every mask from V3 up is unchanged, which sign-off's frozen check
holds. The timing models were renewed from the revision's layout and the abstract is release 1.1's.

Both configurations ended SIGNOFF PASS with the release bars, 31 checks passed, lock and frozen among them,
and record 30 of 30, and ``make -k eco-checks`` and ``make -k eco-checks-faults`` passed at both grades (run r52).
Sign-off's DRC reached 181 of the 308 windows of the revision's layout in six draws, all clean, but not the window
over the patch gates. Later draws reached that window and the rerouted wiring north of it, windows (15,5) and
(15,6), both clean (run r54, seeds 8 and 13). Eight draws have reached 203 of the 308 windows.

Release 1.4
===========

Release 1.4 adds spare cells and a metal-programmable ID revision field to the base layers, with the RTL's function
and the testbench unchanged (empty diff against release 1.3's bench). It is the design at commit 051fe4a, signed off
by run r50, and its final DEF equals the development build's (run r49) byte for byte.

- 69 groups of spare cells (1,179 cells, 136.2 µm², 1.3% of the standard-cell area) stand on a grid over the core
  and over the control registers of every unit, so that every flop lies within 20 µm of a group (17.4 µm at
  worst). Each group holds NAND2, NOR2, AOI21, OAI21, INV, BUFx2, BUFx4, XOR2, two scan flops and both ties. The
  spare flops sit in the scan chains behind one spare clock gate for each unit region, which opens in a core reset
  and in shift only (specification, section Spare cells).
- ID's revision field comes from a pair of tie cells for each bit, held side by side, so that a change of metal
  turns a bit over (specification, section Revision ties). ID still reads 0x4B42_0001.
- The plan of the spares and of the metal-only revision was reviewed before the revision was made (design review,
  rows 58 to 64).
- The floorplan expects 1,350 hold buffers where it expected 3,200, and the spares are paid from the difference.

Both configurations ended SIGNOFF PASS with the release bars, 29 checks passed and record 30 of 30, and ``make -k
checks`` and ``make -k checks-faults`` passed at both grades (run r50). At 1.1 GHz the sort window's standard cells
draw 11.298 mW, 0.100 mW more than release 1.3, with idle at 5.47% and quarter load at 38.75%. At 1.2 GHz they draw
12.298 mW, with idle at 5.27% and quarter load at 38.69%. Hold repair adds 1,302 cells. Its other figures
(run r50) equal release 1.4.1's to the digits that the README gives. Sign-off's DRC drew its base layers once
(62 windows, run r50).

Run r53 later traced the rise of these figures over release 1.3's to the netlist that the revision ties changed, to
the spare flops' scan hops behind their own clock gates (181 hold cells), and to the power breakdown's charging of
shared inverters to u_tree and u_encode.

Release 1.3
===========

Release 1.3 recovers area and power on the layout of both grades, with the testbench held fixed and the LEF
unchanged. It is the design at commit 9d343ff, signed off by run r48.

Run r46 first built and signed off the release from commit 22702f3. CI in a fresh clone of a later commit then
failed the model's check, which holds every .txt file in tests/cases to the model's output, because the unit power
check's fault case had been committed under such a name. Commit 9d343ff renames that file and changes nothing else
that a build reads. Run r48 repeated the release there with the same commands, and its final DEF equals run r46's
byte for byte. Both configurations ended SIGNOFF PASS with the release bars, 30 checks passed and record 30 of 30,
and ``make -k checks`` and ``make -k checks-faults`` passed at both grades. CI ran the test command with exit 0 in
559 s.

At 1.1 GHz the sort window's standard cells draw 11.198 mW, 1.200 mW below release 1.2 and 0.800 mW below
release 1.1, with idle at 4.72% and quarter load at 38.11% of it. At 1.2 GHz they draw 12.198 mW, with idle at
4.49% and quarter load at 37.94%. Hold repair adds 947 cells over all stages, against 6,951 in release 1.2.

Changes
-------

- Run r40 traced release 1.2's 6,951 hold cells (553.7 µm², 0.536 mW in the 1.1 GHz sort window) to their causes.
  The plan of fixes and the RTL change were reviewed (design review, rows 51 to 57).
- The scan chains are stitched again at the clock tree stage, in the tree's depth-first order, so that a hop's two
  flops share a leaf. The scan inputs' hold cells went from 5,184 to 18. ``make check-chains`` holds the final
  chains to the stage's report.
- Child memories 2 and 3 are clocked 30 ps (SS) ahead of their flops, two cells behind each west data input's port
  buffer serve its two or three registers, and hold repair mends only the ends that miss its margin. The routing
  ECO's hold margin is 7 ps, from the gap measured end by end between the layout tool and sign-off, and the ECO
  also repairs the slew of the test enables' trees, which both modes hold constant (runs r41 to r45).
- The layout tool reads output budgets 30 to 70 ps worse than sign-off, because it takes the reference register's
  early arrival as a capture clock and credits pessimism removal, where sign-off takes the late arrival (design
  review, row 57). Its output repair errs on the safe side, so no port margin was added.
- One RTL change after freeze, from run r37's power by unit. The encoder's and tree builder's inputs hold still in
  passes that are not theirs, and each APB-written register has a write clock gate. ``make check-isolation``
  watches every input of the two units through each pass and fails on a copy with the isolation tied off.
- The power check holds the sort window to 11.998 mW at 1.1 GHz and 13.09 mW at 1.2 GHz, and ``make
  check-unit-power`` holds the encoder and tree builder to 0.060 mW each. The timing models are renewed with their
  ``[[rebuilt]]`` entries, and the integration notes give the power by class and by unit, and the cells by kind,
  beside release 1.2's.

Contents
--------

Release 1.3 contains the following. Every sign-off check of both configurations passes on its routed design, each
power goal among them.

- The RTL of every unit at full size, frozen at commit 7b28bb0 with two reviewed changes after it (commit 216a060
  and this release's isolation), and the reference model with its generated cases.
- The testbench with its runs, coverage and mutants, all in CI, and the clock-activity bench. The testbench equals
  the locked copy.
- Constraints for func and shift, with the core period as a variable for the two grades. Every layout stage that
  times or repairs reads both modes at every corner it times, as sign-off does.
- The flow from synthesis through scan replacement, placement, the clock tree with its gate merge, the SRAM clock
  hookup and the scan chains in the tree's order, global and detailed routing, the routing ECO on extracted wires
  and fill, to the GDS merge and the hand-off views, all at 833 ps. The outline and the pin positions are fixed in
  the settings.
- A power grid with every supply strap on M8 and M9. The SRAMs reach the M8 straps through stacks along their pins.
- The hand-off views. The LEF and the functional and shift-mode Liberty at SS, TT and FF are committed in views/
  and held equal to a fresh build by sign-off, each corner's model written in a session of its own from
  constraints without a driving cell. Each mode's expanded constraints at both periods, the netlists and the SPEF
  are written to the build folder, and ``make check-views`` checks them at both grades.
- The project's own checks: the power target and ratios, the encoder's and tree builder's power and input
  isolation, clock gating, the Vt share, scan shift and chains, reset X, the clock tree, latency and the scatter
  loop, scan_en timing, the views and the tree depth limit.

Limits
------

These limits of release 1.3 are known and not mended.

- Layout may not resize a scan flop or change its flavour. Its clock-to-output (114 to 141 ps for SDFHx1 RVT at
  SS) is the largest single delay on most paths. The 1.2 GHz grade did not need it (design review, row 38).
- The netlist at 833 ps has 60,666 cells by sign-off's count, over the 60,000 planned and within the size check's
  1.5 times. It leaves 14 µm² of the frozen core at the floorplan's 53%, which still counts 3,200 expected hold
  buffers.
- Power not recovered in the 1.1 GHz sort window (run r46): the west data inputs' hold cells (0.237 mW), which the
  zero minimum input delay against the mean clock arrival needs, the ungated clock roots (0.275 mW), and the APB
  result registers, which stay on pclk as the destinations of a qualified crossing. Power recovery by sizing gave
  0.1 mW for the setup margin in release 1.1 and was not tried again.
- The power check simulates without delays, so glitch power is not counted. It reads the timer's power groups to
  three digits, so the ratios are good to about half a percent.
- Mutant 106, the tree-too-deep error flag stuck at 0, survives. The flag needs at least 1,835,009 primitives from
  the ports, far more than a run can stream, and sign-off's mutants run on a flat copy that no bench can preset.
  ``make check-depth-limit`` presets level 15 on the RTL and sees the error bit, but it is not a sign-off bench.
- Mutant 18, the scatter index stage's clock gate held open, changes no output, so the main bench cannot see it.
  Only the clock-activity bench, an extra bench that does not count at a release, catches it. With the two
  survivors the main bench catches 29 of 30 (96.7%) and 19 of 20 in control logic (95%).
- A mutant that turns the encoder's or tree builder's isolation off would change no output either. None was drawn,
  and ``make check-isolation`` is the check that sees it. An isolated input changes once at each pass boundary,
  which the isolation check's window leaves out.
- Mutant 90 (keys_in_done's reset value inverted) changes no output. Sign-off settles it by proof within a time
  limit, and one clean build's sign-off counted it as a survivor (design review, row 30).
- Sign-off's DRC deck runs on the windows that it draws (62 of 308). On this layout 15 draws reached 231 of the
  308 windows, all clean (run r47). The 77 never drawn, a quarter of the die, 42 of them mostly over SRAMs and 22
  on its edge, have not been checked by the deck.
- The hand-off views' three SPEF files are equal, because the kit has one extraction model. The timing models
  leave out exceptions with -to or -through. The SRAMs have a typical view only, so every figure through an SRAM
  is an estimate.
- The layout tool times output budgets against the reference register's early arrival and sign-off against its
  late one, so the layout's output repair does more than sign-off asks. The two tools' hold readings differ by up
  to 9.9 ps on long paths and by at most 3.1 ps at ends under 20 ps, on which the ECO's 7 ps margin rests.
- The tree builder runs at about 16 cycles a primitive in the bench's slow cases. The unit cannot tell an old
  fetch-and-add return from a new one after a core reset, so the driver's fence is required.

Release 1.2
===========

Release 1.2 adds a 1.2 GHz speed grade on the layout that stays signed off at 1.1 GHz. It is the design at commit
bfb5fc6, signed off at both periods by run r38. The RTL and the testbench are unchanged.

At 1.1 GHz the layout draws 12.398 mW of standard cells in the sort window, 0.40 mW more than release 1.1, and at
1.2 GHz 13.498 mW. The routing ECO keeps its margins of 5 ps for setup and 15 ps for hold, which run r35 derived
from the gap between the layout tool and sign-off.

Changes
-------

- Run r34 timed release 1.1's layout at 833 ps. Sign-off read setup -50.2 ps in the scatter loop and 581
  endpoints missing by 8.856 ns in all. Every failing class was bound by cell delay, 15 to 23 cells deep, on paths
  that synthesis and layout had mapped for 909 ps. The plan of fixes was reviewed (design review, rows 37 to 50).
- Both modes' constraints take the core period from ``CORE_PERIOD`` (909 ps unless set), and the reset and crossing
  bounds follow it. The configuration signoff/kookaburra_1200mhz.toml signs the same layout off at 833 ps, with
  goals that hold its period and bounds to 833 ps and its power to 36.07 mW.
- Synthesis and every layout stage work at 833 ps. The layout then met 833 ps with no retiming, no useful skew and
  no RTL change (run r35). SLVT rose from 4.49% to 10.41% of the cells.
- The ports are placed from release 1.1's abstract, so the LEF is unchanged and a top built around it takes either
  grade (run r36).
- Each SRAM's clock joins the net of its unit gate's tree whose arrival meets the mean of the gate's flops. The
  nearest net had clocked two SRAMs 70 ps late and failed check-views (runs r36 and r37).
- The views add each mode's constraints at 833 ps, and the own checks run at either grade (``GRADE=1200mhz``). The
  floorplan check compares the needed core area with the frozen core's, and the netlist at 833 ps leaves 39 µm² of
  it.
- The timing models are renewed with their ``[[rebuilt]]`` entries, and runs/signoff.csv holds both
  configurations' figures.

Release 1.1
===========

Release 1.1 is release 1.0.1 with the power of the sustained sort recovered in the clock tree, and the testbench
held fixed. It is the design at commit efe8c94, signed off by run r33. The sort window's standard cells draw
11.998 mW, against 17.598 mW in release 1.0.1, and the LEF is unchanged.

Changes
-------

- Run r28 found where the power went. Synthesis shares each enable's registers out among ICGx1 gates of five to
  eight flops (2,329 gates on 325 enables), the placer scatters each gate's flops, and the tree builder put a
  BUFx12 behind almost every gate. Those buffers drew 6.65 of the sort window's 17.60 mW.
- At the clock tree stage the gates of one enable, clock and test enable, compared at their source through buffers
  and inverter pairs, are merged into one gate at the centre of its flops (335 left). The tree builder clusters the
  flops behind it by place, with BUFx4 to BUFx12 sized by load. The tree on clk has 1,249 buffers where it had
  2,563 (runs r29 and r30).
- Each SRAM's clock hangs on the net of its unit gate's tree that passes nearest its pin, behind a buffer beside
  it, so the SRAMs stay within the flops' spread of clock arrivals (run r31).
- The routing ECO reads its extraction back into timing, so its repair and reports see the routed wires (design
  review, row 31). With its own hold margin of 15 ps the layout tool read func FF hold at 14.4 ps after the ECO,
  and sign-off 10.6 ps (run r32).
- The power check holds the sort window to 14.96 mW, and sign-off has a goal on power_mw of 33.06 mW, which is the
  SRAMs' 18.40 mW and the standard cells 15% below release 1.0.1's 17.25 mW by sign-off. ``make power-breakdown``
  reports each window by unit, clock tree level and gate, and ``make stage-power`` runs the power check on a stage
  before routing.
- The timing models are renewed from the new layout, with their ``[[rebuilt]]`` entries.

Trials that were measured and not kept are in run r29's record: every small gate as a leaf of the tree (clock slew
up to 358 ps), compact gates as leaves (149 ps), and power recovery by sizing (0.1 mW for the setup margin). The
review of the plan of fixes is in the design review, rows 32 to 36.

Release 1.0.1
=============

Release 1.0.1 gives the hand-off views that a partition can read on their own: each mode's expanded constraints,
shift-mode timing models, no hold arc at the reset ports, and every driver without parasitics listed. It is the
design at commit 2967610, signed off by run r26. Its layout is that of release 1.0 (run r23, commit 4147640), and
the clean build's final DEF equals run r25's byte for byte.

Release 1.0
===========

Release 1.0 is the first release, the design at commit 5061d23, signed off by run r24. It contains the RTL, its
reference model and the testbench, the constraints of func and shift, the flow from synthesis to the GDS and the
hand-off views, the sign-off configuration, the run records and the documents.
