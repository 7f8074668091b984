# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro clocked at 1.1 GHz
(909 ps), with an APB register port on its own clock and seven SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed and filled design of run r32 (commit edac66e), the
layout of release 1.1. The specification is in doc/plan.rst, the ports and
registers in doc/interface.rst, the driver's sequence, the pin map, the supply
hookup, the power figures and the hand-off views in doc/integration.rst, and the
review findings in doc/design_review.rst.

## Status

Release 1.1 is signed off: the design at commit efe8c94, built from a clean checkout
by `make && make signoff SIGNOFF_FLAGS=--release` (run r33), ended **SIGNOFF PASS**
with the release bars, 30 checks passed (record 30 of 30 against run r32), and `make -k checks` and `make -k checks-faults`
passed in the same checkout. The standard cells of the sort window draw 11.998 mW,
32% below release 1.0.1's 17.60 mW, against the target of 14.96 mW, with idle at
5.65% and quarter load at 37.57% of it. Release 1.0.1 stays signed off as the
design at commit 2967610 (run r26). CI (`.ci/run` in a fresh clone of commit f581a68, empty HOME)
passed in 492 s.

There is no pending row and no failing bench run, so neither signoff/pending nor
tb/pending exists. The testbench is held fixed for release 1.1 and equals the
locked copy (sign-off's lock check). The locked limits, as corrected (cells 60,000,
sort rate 2.5 cycles a key, overhead against 2.5 a key, die area 28,200 µm²), state
the requirements as the design at 16 bins meets them; none is known to misstate
them.

RTL freeze was declared at commit 7b28bb0, with one reviewed change after it (commit
216a060). Release 1.1 changes no RTL. The die outline frozen with the RTL, 210.384 ×
133.920 µm (28,175 µm²) with a core of 3,816 sites by 480 rows, is fixed in the
floorplan settings.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| standard-cell power, sort window at TT | ≤ 14.96 mW (15% below release 1.0.1's 17.60) | 11.998 mW (clock network 2.940) | own check, r33, efe8c94 |
| idle power / sort power | ≤ 15% | 5.65% | own check, r33, efe8c94 |
| quarter-load power / sort power | ≤ 40% | 37.57% | own check, r33, efe8c94 |
| power, sort window at TT, sign-off | ≤ 33.06 mW (goal) | 30.09 mW (18.40 on the SRAMs; 35.65 at release 1.0.1) | r33, efe8c94 |
| clock, both modes, SS to FF, routed | 909 ps | setup +25.8 ps, hold +10.6 ps | r33, efe8c94 |
| static drop per rail | ≤ 3% | VDD 1.10%, VSS 1.17% (8.2 mV) | r33, efe8c94 |
| power straps | M8 and M9 | M8 and M9 only | r33, efe8c94 |
| DRC, LVS, routing, grid | clean | clean (DRC on 62 of 308 windows) | r33, efe8c94 |
| equivalence, crossings, structure | pass | pass | r33, efe8c94 |
| mutants, all / control | ≥ 85% / ≥ 70% | 96.7% / 95% by the main bench alone, at the release bars | r33, efe8c94 |
| coverage, lines / branches | ≥ 90% | 99.6% / 97.9% by the main bench alone | r33, efe8c94 |
| port-register clock skew | ≤ 5% of the period | passes at SS, TT and FF | r33, efe8c94 |
| cells | ≤ 60,000 (about 48,000 planned) | 59,905 synthesized | r33, efe8c94 |
| die area | ≤ 28,200 µm² | 28,175 µm² | r33, efe8c94 |
| radix | nearer 48,000 cells | 16 bins (59,825) against 32 bins (72,026) | r06, 2d12b9c |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | r33, efe8c94 |
| sort overhead | ≤ 2,048 cycles | 995 | r33, efe8c94 |
| key latency | ≤ 6 cycles | 5 | own check, r33, efe8c94 |
| scatter loop in one cycle | met at SS and FF | setup +20.1 ps at SS | own check, r33, efe8c94 |
| synchronizer stages apart | side by side | 1.35 µm, all six (final stage's report) | r33, efe8c94 |
| utilization, routed | 53% at floorplan | 55.4% | r33, efe8c94 |
| hand-off views against the final stage, each mode at SS and FF | within 1 ps | within 0.05 ps | own check, r33, efe8c94 |
| reset ports in the functional models | no hold arc, within one period | no hold arc; rst_n 88.3 ps at SS | own check, r33, efe8c94 |
| SLVT share | ≤ 32% | 4.49% | own check, r33, efe8c94 |
| clock-gated flip-flops | ≥ 90% | 94.29% | own check, r33, efe8c94 |
| scan_en between shift and capture | met at 10 ns | setup +6,016.3 ps, hold +50.6 ps | own check, r33, efe8c94 |
| scan shift, eight chains | pass | pass | own check, r33, efe8c94 |
| control outputs unknown after reset | 0 | 0 | own check, r33, efe8c94 |

The power figures of the own check come from the routed netlist with extracted
parasitics at TT over three windows of 1,024 cycles each, in a steady state
(doc/plan.rst), without delays, so they count no glitches. Sign-off's power run
counts each SRAM at 2.5 mW. runs/signoff.csv holds run r32's figures (`--record`), against which run r33's record check held every main figure, and runs/runs.csv
lists every run, with an .rst record of each that decided something.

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
- Constraints for func and shift. Every layout stage that times or repairs reads both
  modes at every corner it times, as sign-off does.
- The flow from synthesis through scan, placement, the clock tree with its gate merge,
  global and detailed routing, the routing ECO on extracted wires and fill, the GDS
  merge and the hand-off views. The outline is fixed in the settings.
- The grid keeps every supply strap on M8 and M9; the SRAMs reach the M8 straps through
  stacks along their pins.
- Every sign-off check passes on the routed design of release 1.1, its power goal
  among them.
- The hand-off views: the LEF and the functional and shift-mode Liberty at SS, TT
  and FF committed in views/ and held equal to a fresh build by sign-off; each mode's
  expanded constraints, the netlists and the SPEF in the build folder, checked by
  `make check-views`.
- The project's own checks pass on the routed netlist: the power target and ratios,
  clock gating, the Vt share, scan shift, reset X, the clock tree, latency, scan_en
  timing, the views and the tree depth limit.

## Open

- Power not recovered in release 1.1, each with its figure in the sort window (run
  r28): the encoder's and tree builder's logic on the shared ingress register (0.40
  and 0.14 mW in run r31), since isolating its 256 bits takes the synthesized count
  over the 60,000 planned and needs an RTL change after freeze; the APB registers on
  pclk, clocked while unchanged because synthesis keeps their enables as
  multiplexers under the crossing bounds (0.21 mW); the ungated root's 10 to 12
  levels (0.37 mW); and power recovery by sizing, which gave 0.1 mW for the setup
  margin. Flops clocked without a change of their bit are 78% of flop edges, most of
  them bits equal to the last key in registers that take a new key every cycle.
- The power check simulates without delays, so glitch power is not counted.
- Mutant 103, the tree-too-deep error flag stuck at 0, survives. The flag needs at
  least 1,835,009 primitives from the ports, far more than a run can stream, and
  sign-off's mutants run on a flat copy that no bench can preset. A bench of its own
  (`make check-depth-limit`) presets level 15 on the RTL and sees the error bit; it is
  not a sign-off bench.
- Mutant 18, the scatter index stage's clock gate held open, changes no output, so the
  main bench cannot see it from the ports; only the clock-activity bench (an extra
  bench, which does not count at a release) catches it.
- The DRC deck runs on the windows that sign-off draws (62 of 308). On release 1.0's
  layout fifteen draws reached 235 of the 308 windows (run r27); release 1.1's layout
  has been checked on sign-off's own draw alone. About a quarter of the die, mostly
  over SRAMs and on its edge, has not been checked by the deck.
- The hand-off views' three SPEF files are equal, because the kit has one extraction
  model. The timing models leave out exceptions with -to or -through. The SRAMs have a
  typical view only, so every figure through an SRAM is an estimate.
- Mutant 90 (keys_in_done's reset value inverted) changes no output; sign-off settles
  it by proof within a time limit, and one clean build of release 1.0.1 counted it as
  a survivor (control 90.0%, still above 70%).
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
`make signoff` runs the whole sign-off on the routed design. The test command,
which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/kookaburra.toml --only
lock,design,bench,mutants,coverage`, the flow through placement with its floorplan
check (and that check on a bad input), the equivalence of the placed netlist and
the early sign-off on the placed DEF. `make -k checks` runs the project's own checks
on the routed design (clock gating, Vt share, reset X, scan shift, power ratios,
clock tree, latency, scan_en timing, the views with their timing, reset arcs and
parasitics, and the tree depth limit; the power check also holds the sort window to
14.96 mW), and `make -k checks-faults` shows each of them failing on a bad input.
`make power-breakdown` reports each power window by unit, clock tree level and
clock gate, and `make stage-power POWER_STAGE=cts` runs the power check on a stage's
netlist with placement parasitics, to judge a change before routing. `make views-commit`
renews the committed views from the final layout. `make -j3 drc-seeds DRC_SEEDS="2 3 4"`
runs sign-off's DRC on other draws of windows, each in a folder of its own, and `make
drc-windows` counts the windows that the passing draws reached together.

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
with the ASAP7 platform of OpenROAD-flow-scripts.
