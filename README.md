# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro in two speed grades
on one layout, clocked at 1.1 GHz (909 ps) or 1.2 GHz (833 ps), with an APB
register port on its own clock and seven SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed and filled design of run r37 (commit 774d1cd), the
layout of release 1.2. The specification is in doc/plan.rst, the ports and
registers in doc/interface.rst, the driver's sequence, the pin map, the speed
grades, the supply hookup, the power figures and the hand-off views in
doc/integration.rst, and the review findings in doc/design_review.rst.

## Status

Release 1.2 is signed off at both speed grades: the design at commit bfb5fc6,
built from a clean checkout by `make` and signed off by `make signoff
SIGNOFF_FLAGS=--release` and `make signoff-1200mhz SIGNOFF_FLAGS=--release` (run
r38), ended **SIGNOFF PASS** with the release bars in both configurations, 30 checks passed and none failed in each, record 30 of 30 in each (runs/r38_release.rst), and `make -k checks` and
`make -k checks-faults` passed in the same checkout at both grades (`GRADE=1200mhz`).
At 1.1 GHz the standard cells of the sort window draw 12.398 mW against the target
of 14.96 mW, with idle at 6.36% and quarter load at 38.05% of it; at 1.2 GHz they
draw 13.498 mW, with idle at 6.06% and quarter load at 37.92%. Release 1.1 stays
signed off as the design at commit efe8c94 (run r33), and release 1.0.1 as the
design at commit 2967610 (run r26). CI (`.ci/run` with an empty HOME, in a
fresh clone of commit 351f3d0) ran the test command below with exit 0 in 468 s.

There is no pending row and no failing bench run, so neither signoff/pending nor
tb/pending exists. The testbench is held fixed and equals the locked copy
(sign-off's lock check). The locked limits, as corrected (cells 60,000, sort rate
2.5 cycles a key, overhead against 2.5 a key, die area 28,200 µm²), state the
requirements as the design at 16 bins meets them; none is known to misstate them.
The locked limits bound the clock at 909 ps at most, so the 1.2 GHz configuration
holds its own period and crossing bounds to 833 ps by goals.

RTL freeze was declared at commit 7b28bb0, with one reviewed change after it (commit
216a060). Releases 1.1 and 1.2 change no RTL. The die outline frozen with the RTL,
210.384 × 133.920 µm (28,175 µm²) with a core of 3,816 sites by 480 rows, is fixed
in the floorplan settings, and the ports keep the places of release 1.1's abstract.

## Targets and results

| Target | Limit | 1.1 GHz (909 ps) | 1.2 GHz (833 ps) | Run, commit |
|---|---|---|---|---|
| standard-cell power, sort window at TT | ≤ 14.96 mW at 1.1 GHz; ≤ 16.32 mW at 1.2 GHz | 12.398 mW (clock network 3.030) | 13.498 mW (clock network 3.290) | own check, r38, bfb5fc6 |
| idle power / sort power | ≤ 15% | 6.36% | 6.06% | own check, r38, bfb5fc6 |
| quarter-load power / sort power | ≤ 40% | 38.05% | 37.92% | own check, r38, bfb5fc6 |
| power, sort window at TT, sign-off | ≤ 33.06 mW; ≤ 36.07 mW (goals) | 30.55 mW (18.40 on the SRAMs) | 31.62 mW | r38, bfb5fc6 |
| clock, both modes, SS to FF, routed | 909 ps; 833 ps | setup +96.7 ps, hold +13.4 ps | setup +20.7 ps, hold +13.4 ps | r38, bfb5fc6 |
| static drop per rail | ≤ 3% | VDD 1.105%, VSS 1.171% | VDD 1.111%, VSS 1.177% | r38, bfb5fc6 |
| power straps | M8 and M9 | M8 and M9 only | same layout | r38, bfb5fc6 |
| DRC, LVS, routing, grid | clean | clean (DRC: 62 windows in sign-off, 252 of 308 with 23 more draws) | clean | r38, bfb5fc6; r39, b941b6d and bfb5fc6 (same layout) |
| equivalence, crossings, structure | pass | pass | pass | r38, bfb5fc6 |
| mutants, all / control | ≥ 85% / ≥ 70% | 96.7% / 95% by the main bench alone, at the release bars | 96.7% / 95%, the same bench | r38, bfb5fc6 |
| coverage, lines / branches | ≥ 90% | 99.6% / 97.9% by the main bench alone | same bench | r38, bfb5fc6 |
| port-register clock skew | ≤ 5% of the period | passes at SS, TT and FF | passes | r38, bfb5fc6 |
| cells | 60,000 planned, ≤ 1.5 times by the size check | 60,555 synthesized | same netlist | r38, bfb5fc6 |
| die area | ≤ 28,200 µm² | 28,175 µm² | same layout | r38, bfb5fc6 |
| radix | nearer 48,000 cells | 16 bins (59,825) against 32 bins (72,026) | | r06, 2d12b9c |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | 2.4995 | r38, bfb5fc6 |
| sort overhead | ≤ 2,048 cycles | 995 | 995 | r38, bfb5fc6 |
| key latency | ≤ 6 cycles | 5 | 5 | own check, r38, bfb5fc6 |
| scatter loop in one cycle | met at SS and FF | setup +114.8 ps at SS | setup +38.8 ps at SS | own check, r38, bfb5fc6 |
| utilization, routed | 53% at floorplan | 55.1% | same layout | r38, bfb5fc6 |
| hand-off views against the final layout, each mode at SS and FF | within 1 ps | within 0.05 ps | within 0.05 ps | own check, r38, bfb5fc6 |
| reset ports in the functional models | no hold arc, within one period | no hold arc; rst_n 96.5 ps at SS | the same models | own check, r38, bfb5fc6 |
| abstract | release 1.1's | equal | equal | own check and rebuilt, r38, bfb5fc6 |
| SLVT share | ≤ 32% | 10.41% | same layout | own check, r38, bfb5fc6 |
| clock-gated flip-flops | ≥ 90% | 94.29% | same layout | own check, r38, bfb5fc6 |
| scan_en between shift and capture | met at 10 ns | setup 6,342.0 ps at SS, hold 61.7 ps at FF | same | own check, r38, bfb5fc6 |
| scan shift, eight chains | pass | pass | pass | own check, r38, bfb5fc6 |
| control outputs unknown after reset | 0 | 0 | 0 | own check, r38, bfb5fc6 |

The power figures of the own check come from the routed netlist with extracted
parasitics at TT over three windows of 1,024 cycles each, in a steady state
(doc/plan.rst), at each grade's clock, without delays, so they count no glitches.
Sign-off's power run counts each SRAM at 2.5 mW. runs/signoff.csv holds run r37's
figures of both configurations (`--record`), and runs/runs.csv lists every run,
with an .rst record of each that decided something.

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

- RTL of every unit at full size, frozen at 7b28bb0 with one reviewed change after it,
  and the reference model with its generated cases.
- The testbench with its runs, coverage and mutants, all in CI, and the clock-activity
  bench. It equals the locked copy.
- Constraints for func and shift, with the core period as a variable for the two
  speed grades. Every layout stage that times or repairs reads both modes at every
  corner it times, as sign-off does.
- The flow from synthesis through scan, placement, the clock tree with its gate merge
  and SRAM clock hookup, global and detailed routing, the routing ECO on extracted
  wires and fill, the GDS merge and the hand-off views, all at 833 ps. The outline and
  the pin positions are fixed in the settings.
- The grid keeps every supply strap on M8 and M9; the SRAMs reach the M8 straps through
  stacks along their pins.
- Every sign-off check of both configurations passes on the routed design of release
  1.2, each power goal among them.
- The hand-off views: the LEF and the functional and shift-mode Liberty at SS, TT
  and FF committed in views/ and held equal to a fresh build by sign-off, each corner's
  model written in a session of its own from constraints without a driving cell; each mode's
  expanded constraints at both periods, the netlists and the SPEF in the build folder,
  checked by `make check-views` at both grades.
- The project's own checks pass on the routed netlist at both grades: the power target
  and ratios, clock gating, the Vt share, scan shift, reset X, the clock tree, latency
  and the scatter loop, scan_en timing, the views and the tree depth limit.

## Open

- The layout tool times the budgets' reference registers at the output ports about
  65 ps earlier than sign-off, so it reads the east, west and test outputs 44 to
  67 ps worse, and it reads hold at scan_in[7] 5.0 ps better because the two tools
  anchor that budget to different registers (design review rows 41 and 49). Why was
  not found. The routing ECO's margins leave the port classes out.
- Layout may not resize or change the flavour of a scan flop, whose clock-to-output
  (114 to 141 ps for SDFHx1 RVT at SS) is the largest single delay on most paths.
  The 1.2 GHz grade did not need it (row 38).
- The netlist at 833 ps has 60,555 cells by sign-off's count, over the 60,000
  planned and within its size check's 1.5 times, and it leaves 39 µm² of the frozen
  core at the floorplan's 53%. Hold repair adds about 7,000 buffers over the stages.
- Power not recovered, each with its figure in the 1.1 GHz sort window (run r37):
  the encoder's and tree builder's logic on the shared ingress register (0.39 and
  0.18 mW), since isolating its 256 bits needs an RTL change after freeze; the APB
  registers on pclk, clocked while unchanged because synthesis keeps their enables
  as multiplexers under the crossing bounds (0.22 mW in u_registers); the ungated
  clock roots (0.41 mW); and power recovery by sizing, which gave 0.1 mW for the
  setup margin in release 1.1 and was not tried again.
- The power check simulates without delays, so glitch power is not counted.
- Mutant 103, the tree-too-deep error flag stuck at 0, survives. The flag needs at
  least 1,835,009 primitives from the ports, far more than a run can stream, and
  sign-off's mutants run on a flat copy that no bench can preset. A bench of its own
  (`make check-depth-limit`) presets level 15 on the RTL and sees the error bit; it is
  not a sign-off bench.
- Mutant 18, the scatter index stage's clock gate held open, changes no output, so the
  main bench cannot see it from the ports; only the clock-activity bench (an extra
  bench, which does not count at a release) catches it. With the two survivors, the
  main bench catches 29 of 30 (96.7%) and 19 of 20 in control logic (95%) at the
  release bars.
- Mutant 90 (keys_in_done's reset value inverted) changes no output; sign-off settles
  it by proof within a time limit, and one clean build of release 1.0.1 counted it as
  a survivor (control 90.0%, still above 70%).
- The DRC deck runs on the windows that sign-off draws (62 of 308). On release 1.2's
  layout 24 draws reached 252 of the 308 windows, all clean (run r39's record of its
  draws); the 56 never drawn, about a sixth of the die, 39 of them mostly over SRAMs and
  12 on its edge, have not been checked by the deck.
- The hand-off views' three SPEF files are equal, because the kit has one extraction
  model. The timing models leave out exceptions with -to or -through. The SRAMs have a
  typical view only, so every figure through an SRAM is an estimate.
- Known weaknesses: the tree builder runs at about 16 cycles a primitive; the unit
  cannot tell an old fetch-and-add return from a new one after a core reset, so the
  driver's fence is required; the own power check reads the timer's power groups to
  three digits, so the ratios are good to about half a percent.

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
build/checks_1200mhz (clock gating, Vt share, reset X, scan shift, power ratios,
clock tree, latency, scan_en timing, the views with their timing, reset arcs and
parasitics, and the tree depth limit; the power check also holds the sort window to
14.96 mW at 1.1 GHz and 16.32 mW at 1.2 GHz), and `make -k checks-faults` shows each
of them failing on a bad input, with GRADE as well.
`make power-breakdown` reports each power window by unit, clock tree level and
clock gate, and `make stage-power POWER_STAGE=cts` runs the power check on a stage's
netlist with placement parasitics, to judge a change before routing. `make views-commit`
renews the committed views from the final layout. `make -j3 drc-seeds DRC_SEEDS="2 3 4"`
runs sign-off's DRC on other draws of windows, each in a folder of its own, and `make
drc-windows` counts the windows that the passing draws reached together.

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
with the ASAP7 platform of OpenROAD-flow-scripts.
