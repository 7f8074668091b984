# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro in two speed grades
on one layout, clocked at 1.1 GHz (909 ps) or 1.2 GHz (833 ps), with an APB
register port on its own clock and seven SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed and filled design of run r46 (commit 22702f3), the
layout of release 1.3, which run r48 rebuilt byte for byte. The specification is in
doc/plan.rst, the ports and
registers in doc/interface.rst, the driver's sequence, the pin map, the speed
grades, the supply hookup, the power figures and the hand-off views in
doc/integration.rst, and the review findings in doc/design_review.rst.

## Status

Release 1.3 is signed off at both speed grades: the design at commit 9d343ff,
built from a clean checkout by `make` and signed off by `make signoff
SIGNOFF_FLAGS=--release` and `make signoff-1200mhz SIGNOFF_FLAGS=--release` (run
r48), ended **SIGNOFF PASS** with the release bars in both configurations, 30
checks passed and none failed in each, record 30 of 30 in each
(runs/r48_release.rst), and `make -k checks` and `make -k checks-faults` passed in
the same checkout at both grades (`GRADE=1200mhz`). Run r46 had signed off the same
layout at commit 22702f3, whose test cases fail CI's model check on one file's name
(runs/r46_release.rst); commit 9d343ff renames that file and nothing else. At 1.1 GHz the standard cells
of the sort window draw 11.198 mW against the target of 11.998 mW, with idle at
4.72% and quarter load at 38.11% of it; at 1.2 GHz they draw 12.198 mW against
13.09 mW, with idle at 4.49% and quarter load at 37.94%. Hold repair adds 947
cells over all stages, against 6,951 in release 1.2. Release 1.2 stays signed off
as the design at commit bfb5fc6 (run r38), release 1.1 as the design at commit
efe8c94 (run r33), and release 1.0.1 as the design at commit 2967610 (run r26).
CI (`.ci/run` with an empty HOME, in a fresh clone of commit 9d343ff) ran the test
command below with exit 0 in 559 s.

There is no pending row and no failing bench run, so neither signoff/pending nor
tb/pending exists. The testbench is held fixed and equals the locked copy
(sign-off's lock check). The locked limits, as corrected (cells 60,000, sort rate
2.5 cycles a key, overhead against 2.5 a key, die area 28,200 µm²), state the
requirements as the design at 16 bins meets them; none is known to misstate them.
The locked limits bound the clock at 909 ps at most, so the 1.2 GHz configuration
holds its own period and crossing bounds to 833 ps by goals.

RTL freeze was declared at commit 7b28bb0, with two reviewed changes after it:
commit 216a060, and release 1.3's isolation of the encoder and tree builder and
clock gates on the APB-written registers (specification, section RTL freeze).
The die outline frozen with the RTL, 210.384 × 133.920 µm (28,175 µm²) with a core
of 3,816 sites by 480 rows, is fixed in the floorplan settings, and the ports keep
the places of release 1.1's abstract.

## Targets and results

| Target | Limit | 1.1 GHz (909 ps) | 1.2 GHz (833 ps) | Run, commit |
|---|---|---|---|---|
| standard-cell power, sort window at TT | ≤ 11.998 mW at 1.1 GHz; ≤ 13.09 mW at 1.2 GHz | 11.198 mW (clock network 2.820) | 12.198 mW (clock network 3.070) | own check, r48, 9d343ff |
| idle power / sort power | ≤ 15% | 4.72% | 4.49% | own check, r48, 9d343ff |
| quarter-load power / sort power | ≤ 40% | 38.11% | 37.94% | own check, r48, 9d343ff |
| u_encode, u_tree in the sort window | ≤ 0.060 mW each at 1.1 GHz | 0.044, 0.033 mW | 0.046, 0.034 mW (≤ 0.065) | own check, r48, 9d343ff |
| power, sort window at TT, sign-off | ≤ 33.06 mW; ≤ 36.07 mW (goals) | 29.35 mW (18.40 on the SRAMs) | 30.32 mW | r48, 9d343ff |
| hold-repair cells, every stage | ≤ 3,500 | 947 (73.8 µm²) | same layout | r48, 9d343ff |
| clock, both modes, SS to FF, routed | 909 ps; 833 ps | setup +96.8 ps, hold +9.4 ps | setup +20.8 ps, hold +9.4 ps | r48, 9d343ff |
| static drop per rail | ≤ 3% | VDD 1.092%, VSS 1.161% | VDD 1.097%, VSS 1.165% | r48, 9d343ff |
| power straps | M8 and M9 | M8 and M9 only | same layout | r48, 9d343ff |
| DRC, LVS, routing, grid | clean | clean (DRC: 62 windows in sign-off, 231 of 308 with 14 more draws) | clean | r48, 9d343ff; r47 (on run r45's build, the same layout byte for byte) |
| equivalence, crossings, structure | pass | pass | pass | r48, 9d343ff |
| mutants, all / control | ≥ 85% / ≥ 70% | 96.7% / 95% by the main bench alone, at the release bars | 96.7% / 95%, the same bench | r48, 9d343ff |
| coverage, lines / branches | ≥ 90% | 99.6% / 97.9% by the main bench alone | same bench | r48, 9d343ff |
| port-register clock skew | ≤ 5% of the period | passes at SS, TT and FF | passes | r48, 9d343ff |
| cells | 60,000 planned, ≤ 1.5 times by the size check | 60,666 synthesized | same netlist | r48, 9d343ff |
| die area | ≤ 28,200 µm² | 28,175 µm² | same layout | r48, 9d343ff |
| radix | nearer 48,000 cells | 16 bins (59,825) against 32 bins (72,026) | | r06, 2d12b9c |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | 2.4995 | r48, 9d343ff |
| sort overhead | ≤ 2,048 cycles | 995 | 995 | r48, 9d343ff |
| key latency | ≤ 6 cycles | 5 | 5 | own check, r48, 9d343ff |
| scatter loop in one cycle | met at SS and FF | setup +112.6 ps at SS | setup +36.6 ps at SS | own check, r48, 9d343ff |
| utilization, routed | 53% at floorplan | 53.5% | same layout | r48, 9d343ff |
| hand-off views against the final layout, each mode at SS and FF | within 1 ps | within 0.05 ps | within 0.05 ps | own check, r48, 9d343ff |
| reset ports in the functional models | no hold arc, within one period | no hold arc; rst_n 118.0 ps at SS | the same models | own check, r48, 9d343ff |
| abstract | release 1.1's | equal | equal | own check and rebuilt, r48, 9d343ff |
| SLVT share | ≤ 32% | 8.94% | same layout | own check, r48, 9d343ff |
| clock-gated flip-flops | ≥ 90% | 97.41% | same layout | own check, r48, 9d343ff |
| scan_en between shift and capture | met at 10 ns | setup 6,175.2 ps at SS, hold 35.9 ps at FF | same | own check, r48, 9d343ff |
| scan shift and chains, eight chains | pass | pass | pass | own check, r48, 9d343ff |
| encoder and tree builder inputs outside their passes | no change | none | none | own check, r48, 9d343ff |
| control outputs unknown after reset | 0 | 0 | 0 | own check, r48, 9d343ff |

The power figures of the own check come from the routed netlist with extracted
parasitics at TT over three windows of 1,024 cycles each, in a steady state
(doc/plan.rst), at each grade's clock, without delays, so they count no glitches.
Sign-off's power run counts each SRAM at 2.5 mW. runs/signoff.csv holds run r45's
figures of both configurations (`--record`), and runs/runs.csv lists every run,
with an .rst record of each that decided something.

## Release 1.3

Release 1.3 recovers area and power on the layout of both grades, with the
testbench held fixed, the LEF unchanged and both grades signed off. It is the
design at commit 9d343ff, signed off by run r48. What changed:

- Run r40 traced release 1.2's 6,951 hold cells (553.7 µm², 0.536 mW in the 1.1 GHz
  sort window) to their causes (runs/r40_hold_repair.rst). The plan of fixes and the
  RTL change were reviewed (design review, rows 51 to 57).
- The scan chains are stitched again at the clock tree stage, in the tree's
  depth-first order, so that a hop's two flops share a leaf: the scan inputs' hold
  cells went from 5,184 to 18. `make check-chains` holds the final chains to the
  stage's report.
- Child memories 2 and 3 are clocked 30 ps (SS) ahead of their flops, two cells
  behind each west data input's port buffer serve its two or three registers, and
  hold repair mends only the ends that miss its margin. The routing ECO's hold
  margin is 7 ps, from the gap measured end by end between the layout tool and
  sign-off, and it repairs the slew of the test enables' trees, which both modes
  hold constant (runs r41 to r45, runs/r41_hold_fixes.rst).
- The layout tool reads output budgets 30 to 70 ps worse than sign-off because it
  takes the reference register's early arrival as a capture clock and credits
  pessimism removal, where sign-off takes the late arrival (design review row 57).
  Its output repair errs on the safe side, so no port margin was added.
- One RTL change after freeze, from run r37's power by unit: the encoder's and tree
  builder's inputs hold still in passes that are not theirs, and each APB-written
  register has a write clock gate. `make check-isolation` watches every input of the
  two units through each pass and fails on a copy with the isolation tied off.
- The power check holds the sort window to 11.998 mW at 1.1 GHz and 13.09 mW at
  1.2 GHz, and `make check-unit-power` the encoder and tree builder to 0.060 mW.
  The timing models are renewed with their [[rebuilt]] entries, and the integration
  notes give the power by class and by unit, and the cells by kind, beside release
  1.2's.

At 1.1 GHz the sort window's standard cells draw 11.198 mW, 1.200 mW below release
1.2 and 0.800 mW below release 1.1.

## Release 1.2

Release 1.2 adds a 1.2 GHz speed grade on the layout that stays signed off at
1.1 GHz. It is the design at commit bfb5fc6, signed off at both periods by run
r38. The RTL and the testbench are unchanged. What changed:

- Run r34 timed release 1.1's layout at 833 ps: sign-off read setup -50.2 ps in the
  scatter loop and 581 endpoints missing by 8.856 ns in all. Every failing class was
  bound by cell delay, 15 to 23 cells deep with wires under 36 ps, on paths that
  synthesis and layout had mapped for 909 ps. The plan of fixes that followed was
  reviewed (design review, rows 37 to 50).
- Both modes' constraints take the core period from `CORE_PERIOD` (909 ps unless
  set), and the reset and crossing bounds follow it.
  signoff/kookaburra_1200mhz.toml signs the same layout off at 833 ps, with goals
  that hold its period and bounds to 833 ps and its power to 36.07 mW.
- Synthesis and every layout stage work at 833 ps. The layout then met 833 ps with
  no retiming, no useful skew and no RTL change (run r35). SLVT rose from 4.49% to
  10.41% of the cells.
- The ports are placed from release 1.1's abstract, so the LEF is unchanged and a
  top built around it takes either grade (run r36).
- Each SRAM's clock joins the net of its unit gate's tree whose arrival meets the
  mean of the gate's flops, since the nearest net clocked two SRAMs 70 ps late and
  failed check-views (runs r36 and r37).
- The views add each mode's constraints at 833 ps, and the own checks run at either
  grade (`GRADE=1200mhz`). The floorplan compares the needed core area with the
  frozen core's: the netlist at 833 ps leaves 39 µm² of it.
- The timing models are renewed with their [[rebuilt]] entries, and runs/signoff.csv
  holds both configurations' figures.

At 1.1 GHz the layout draws 12.398 mW of standard cells in the sort window, 0.40 mW
more than release 1.1, and at 1.2 GHz 13.498 mW. The routing ECO keeps its margins
of 5 ps for setup and 15 ps for hold, which run r35 derived from the gap between
the layout tool and sign-off (runs/r35_grade_layout.rst).

## Release 1.1

Release 1.1 is release 1.0.1 with the power of the sustained sort recovered in the
clock tree, and the testbench held fixed. It is the design at commit efe8c94, signed off by run r33. What changed:

- Where the power went (run r28): synthesis shares each enable's registers out
  among ICGx1 gates of five to eight flops (2,329 gates on 325 enables), the placer
  scatters each gate's flops, and the tree builder put a BUFx12 behind almost every
  gate. Those buffers drew 6.65 of the sort window's 17.60 mW.
- At the clock tree stage the gates of one enable, clock and test enable, compared
  at their source through buffers and inverter pairs, are merged into one gate at
  the centre of its flops (335 left), and the tree builder clusters the flops behind
  it by place, with BUFx4 to BUFx12 sized by load. The tree on clk has 1,249 buffers
  where it had 2,563 (runs r29 and r30).
- Each SRAM's clock hangs on the net of its unit gate's tree that passes nearest its
  pin, behind a buffer beside it, so the SRAMs stay within the flops' spread of
  clock arrivals (run r31).
- The routing ECO reads its extraction back into timing, so its repair and reports
  see the routed wires (design review row 31; run r32: func FF hold 8.8 ps before
  its repair, 14.4 ps after with its own hold margin of 15 ps, func SS setup 20.1 ps by the layout tool's extraction
  against +25.8 ps by sign-off's).
- The power check holds the sort window to 14.96 mW, and sign-off has a goal on
  power_mw of 33.06 mW (the SRAMs' 18.40 mW and the standard cells 15% below
  release 1.0.1's 17.25 mW by sign-off). `make power-breakdown` reports each
  window by unit, clock tree level and gate, and `make stage-power` runs the power
  check on a stage before routing.
- The timing models, renewed from the new layout, with their [[rebuilt]] entries.
  The LEF is unchanged.

Trials that were measured and not kept are in run r29's record: every small gate as
a leaf of the tree (clock slew up to 358 ps), compact gates as leaves (149 ps), and
power recovery by sizing (0.1 mW for the setup margin). The review of the plan of
fixes is in the design review, rows 32 to 36.

## Release 1.0.1

Release 1.0.1, signed off as the design at commit 2967610 (run r26, SIGNOFF PASS
with the release bars from a clean checkout), gave the hand-off views that a
partition can read on their own: each mode's expanded constraints, shift-mode
timing models, no hold arc at the reset ports, and every driver without parasitics
listed. Its layout is that of release 1.0 (run r23, commit 4147640), and its own
checks and figures are in runs/r26_release.rst, r26_release.txt and r26_checks.txt.

## Release 1.0

Release 1.0 was signed off as the design at commit 5061d23, built from a clean
checkout (run r24, SIGNOFF PASS with the release bars). It contains the RTL, its
reference model and the testbench, the constraints of func and shift, the flow from
synthesis to the GDS and the hand-off views, the sign-off configuration, the run
records and the documents.

## Closed

- RTL of every unit at full size, frozen at 7b28bb0 with two reviewed changes after it,
  and the reference model with its generated cases.
- The testbench with its runs, coverage and mutants, all in CI, and the clock-activity
  bench. It equals the locked copy.
- Constraints for func and shift, with the core period as a variable for the two
  speed grades. Every layout stage that times or repairs reads both modes at every
  corner it times, as sign-off does.
- The flow from synthesis through scan, placement, the clock tree with its gate merge,
  SRAM clock hookup and scan chains in the tree's order, global and detailed routing,
  the routing ECO on extracted wires and fill, the GDS merge and the hand-off views,
  all at 833 ps, with hold repaired at its causes. The outline and
  the pin positions are fixed in the settings.
- The grid keeps every supply strap on M8 and M9; the SRAMs reach the M8 straps through
  stacks along their pins.
- Every sign-off check of both configurations passes on the routed design of release
  1.3, each power goal among them.
- The hand-off views: the LEF and the functional and shift-mode Liberty at SS, TT
  and FF committed in views/ and held equal to a fresh build by sign-off, each corner's
  model written in a session of its own from constraints without a driving cell; each mode's
  expanded constraints at both periods, the netlists and the SPEF in the build folder,
  checked by `make check-views` at both grades.
- The project's own checks pass on the routed netlist at both grades: the power target
  and ratios, the encoder's and tree builder's power and input isolation, clock gating,
  the Vt share, scan shift and chains, reset X, the clock tree, latency and the scatter
  loop, scan_en timing, the views and the tree depth limit.
- The layout tool's gap to sign-off at the port budgets is explained (design review
  row 57), and the ECO's hold margin rests on the gap measured at every end.

## Open

- Layout may not resize or change the flavour of a scan flop, whose clock-to-output
  (114 to 141 ps for SDFHx1 RVT at SS) is the largest single delay on most paths.
  The 1.2 GHz grade did not need it (row 38).
- The netlist at 833 ps has 60,666 cells by sign-off's count, over the 60,000
  planned and within its size check's 1.5 times, and it leaves 14 µm² of the frozen
  core at the floorplan's 53%, which still counts 3,200 expected hold buffers.
- Power not recovered, with its figure in the 1.1 GHz sort window (run r46): the
  west data inputs' hold cells (0.237 mW), which the zero minimum input delay against
  the mean clock arrival needs; the ungated clock roots (0.275 mW); the APB result
  registers, which stay on pclk as the destinations of a qualified crossing; and
  power recovery by sizing, which gave 0.1 mW for the setup margin in release 1.1
  and was not tried again.
- The power check simulates without delays, so glitch power is not counted.
- Mutant 106, the tree-too-deep error flag stuck at 0, survives. The flag needs at
  least 1,835,009 primitives from the ports, far more than a run can stream, and
  sign-off's mutants run on a flat copy that no bench can preset. A bench of its own
  (`make check-depth-limit`) presets level 15 on the RTL and sees the error bit; it is
  not a sign-off bench.
- Mutant 18, the scatter index stage's clock gate held open, changes no output, so the
  main bench cannot see it from the ports; only the clock-activity bench (an extra
  bench, which does not count at a release) catches it. With the two survivors, the
  main bench catches 29 of 30 (96.7%) and 19 of 20 in control logic (95%) at the
  release bars. A mutant that turns the encoder's or tree builder's isolation off
  would change no output either; none was drawn, and `make check-isolation` is the
  check that sees it.
- Mutant 90 (keys_in_done's reset value inverted) changes no output; sign-off settles
  it by proof within a time limit, and one clean build of release 1.0.1 counted it as
  a survivor (control 90.0%, still above 70%).
- The DRC deck runs on the windows that sign-off draws (62 of 308). On release 1.3's
  layout 15 draws reached 231 of the 308 windows, all clean (run r47's record); the 77
  never drawn, a quarter of the die, 42 of them mostly over SRAMs and 22 on its edge,
  have not been checked by the deck.
- The hand-off views' three SPEF files are equal, because the kit has one extraction
  model. The timing models leave out exceptions with -to or -through. The SRAMs have a
  typical view only, so every figure through an SRAM is an estimate.
- The layout tool times output budgets against the reference register's early arrival
  and sign-off against its late one (design review row 57), so the layout's output
  repair does more than sign-off asks. The two tools' hold readings part by up to
  9.9 ps on long paths, and by at most 3.1 ps at ends under 20 ps, on which the ECO's
  7 ps margin rests.
- Known weaknesses: the tree builder runs at about 16 cycles a primitive; the unit
  cannot tell an old fetch-and-add return from a new one after a core reset, so the
  driver's fence is required; the own power check reads the timer's power groups to
  three digits, so the ratios are good to about half a percent; an isolated input
  changes once at each pass boundary, which the isolation check's window leaves out.

## Building and testing

`make` runs synthesis, floorplan, power grid, scan replacement, placement,
stitching, the clock tree, global and detailed routing, the routing ECO and fill,
each stage saving its database under build/ (the final stage also its timing on
extracted parasitics), and then writes the GDS and the hand-off views: the LEF, the
functional and shift-mode Liberty at SS, TT and FF, the netlists, the SPEF of each
corner and the expanded constraints of each mode.
`make signoff` runs the whole sign-off on the routed design at 1.1 GHz, and `make
signoff-1200mhz` the 1.2 GHz grade's. The test command,
which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/kookaburra.toml --only
lock,design,bench,mutants,coverage`, the flow through placement with its floorplan
check (and that check on a bad input), the equivalence of the placed netlist and
the early sign-off on the placed DEF. `make -k checks` runs the project's own checks
on the routed design at 909 ps, and `make -k checks GRADE=1200mhz` at 833 ps, into
build/checks_1200mhz (clock gating, Vt share, reset X, scan shift, the chains of the
final layout, power ratios, the encoder's and tree builder's power and input
isolation, clock tree, latency, scan_en timing, the views with their timing, reset
arcs and parasitics, and the tree depth limit; the power check also holds the sort
window to 11.998 mW at 1.1 GHz and 13.09 mW at 1.2 GHz), and `make -k checks-faults`
shows each of them failing on a bad input, with GRADE as well.
`make power-breakdown` reports each power window by unit, clock tree level and
clock gate, and `make stage-power POWER_STAGE=cts` runs the power check on a stage's
netlist with placement parasitics, to judge a change before routing. `make views-commit`
renews the committed views from the final layout. `make hold-repair-report` traces
each hold cell of the routed layout to its stage and cause, `make hold-cell-table`
compares the cells that hold repair may use, and `make cell-kinds` counts the routed
cells and area by kind. `make -j3 drc-seeds DRC_SEEDS="2 3 4"`
runs sign-off's DRC on other draws of windows, each in a folder of its own, and `make
drc-windows` counts the windows that the passing draws reached together.

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
with the ASAP7 platform of OpenROAD-flow-scripts.
