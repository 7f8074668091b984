# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro clocked at 1.1 GHz
(909 ps), with an APB register port on its own clock and seven SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed and filled design of run r23 (commit 4147640), which the
flow rebuilds byte for byte at release 1.0.1 (run r26). The specification is in
doc/plan.rst, the ports and registers in doc/interface.rst, the driver's
sequence, the pin map, the supply hookup and the hand-off views in
doc/integration.rst, and the review findings in doc/design_review.rst.

## Status

Release 1.0.1 is signed off: the design at commit 2967610 (tag 1.0.1), built from a
clean checkout by `make && make signoff SIGNOFF_FLAGS=--release` (run r26), ended
**SIGNOFF PASS** with the release bars, 30 checks passed; `make -k checks` passed and
`make -k checks-faults` saw every own check fail on its bad input in the same checkout.
The layout is that of release 1.0 (run r23,
commit 4147640): the flow rebuilds it byte for byte, and release 1.0.1 changes its
hand-off views, their checks, the testbench and the documents (see Release 1.0.1
below). Run r25 (`make signoff` at commit ee7dd59, the same design) passed 30 checks
with the record check 30 of 30 against run r23's figures, so no main figure moved
and runs/signoff.csv stays as run r23 recorded it. CI (`.ci/run` in a fresh clone of
commit 5241808, empty HOME) passed in 401 s.

There is no pending row and no failing bench run, so neither signoff/pending nor
tb/pending exists. The locked limits, as corrected (cells 60,000, sort rate 2.5 cycles a
key, overhead against 2.5 a key, die area 28,200 µm²), state the requirements as the
design at 16 bins meets them; none is known to misstate them.

RTL freeze was declared at commit 7b28bb0. One change followed it, asked for by the
design review of run r19: the lane queue's body read is defined for every pointer value
(commit 216a060). The die outline frozen with the RTL, 210.384 × 133.920 µm (28,175
µm²) with a core of 3,816 sites by 480 rows, is fixed in the floorplan settings.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clock, both modes, SS to FF, routed | 909 ps | setup +15.0 ps, hold +9.5 ps | r26, 2967610 |
| static drop per rail | ≤ 3% | VDD 1.12%, VSS 1.19% (8.4 mV) | r26, 2967610 |
| power straps | M8 and M9 | M8 and M9 only | r26, 2967610 |
| DRC, LVS, routing, grid | clean | clean (DRC on 62 of 308 windows; 235 of 308 over 15 draws, r27) | r26, 2967610 |
| equivalence, crossings, structure | pass | pass | r26, 2967610 |
| mutants, all / control | ≥ 85% / ≥ 70% | 96.7% / 95% by the main bench alone, at the release bars (100% / 95% with the clock-activity bench, r25, ee7dd59) | r26, 2967610 |
| coverage, lines / branches | ≥ 90% | 99.6% / 97.9% by the main bench alone | r26, 2967610 |
| port-register clock skew | ≤ 5% of the period | passes at SS, TT and FF | r26, 2967610 |
| cells | ≤ 60,000 (about 48,000 planned) | 59,905 synthesized | r26, 2967610 |
| die area | ≤ 28,200 µm² | 28,175 µm² | r26, 2967610 |
| radix | nearer 48,000 cells | 16 bins (59,825) against 32 bins (72,026) | r06, 2d12b9c |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | r26, 2967610 |
| sort overhead | ≤ 2,048 cycles | 995 | r26, 2967610 |
| key latency | ≤ 6 cycles | 5 | r26, 2967610 |
| synchronizer stages apart | side by side | 1.35 µm, all six (final stage's report) | r26, 2967610 |
| utilization, routed | 53% at floorplan | 58.1% | r26, 2967610 |
| hand-off constraints against the final stage, each mode at SS and FF | within 1 ps | within 0.05 ps (func SS setup +5.3 ps) | own check, r26, 2967610 |
| reset ports in the functional models | no hold arc, within one period | no hold arc; rst_n 86.75 ps at SS | own check, r26, 2967610 |
| drivers without parasitics in the views | none with a load | 224, none with a load | own check, r26, 2967610 |
| SLVT share | ≤ 32% | 5.44% | own check, r26, 2967610 |
| clock-gated flip-flops | ≥ 90% | 94.29% | own check, r26, 2967610 |
| idle power / sort power | ≤ 15% | 6.35% | own check, r26, 2967610 |
| quarter-load power / sort power | ≤ 40% | 36.41% | own check, r26, 2967610 |
| power, sort window at TT | | 35.65 mW (cells 17.25 mW, SRAMs 18.40 mW) | r26, 2967610 |
| scan_en between shift and capture | met at 10 ns | setup +6,786 ps, hold +18.6 ps | own check, r26, 2967610 |
| scan shift, eight chains | pass | pass | own check, r26, 2967610 |
| control outputs unknown after reset | 0 | 0 | own check, r26, 2967610 |

The power ratios come from the project's own check, which runs the routed netlist
with extracted parasitics at TT over three windows of 1,024 cycles each, in a steady
state (doc/plan.rst). The sign-off's figures are recorded in runs/signoff.csv from run
r23; runs r25 and r26 repeat every one of them (record 30 of 30). Excerpts: the release
run in runs/r26_release.txt, its own checks and their faults in runs/r26_checks.txt,
the sign-off of run r25 in runs/r25_signoff.txt, and those of release 1.0 in
runs/r23_signoff.txt, runs/r23_checks.txt and runs/r24_release.txt. runs/runs.csv
lists every run, and its .rst records say what each run decided.

## Release 1.0.1

Release 1.0.1 is release 1.0 with hand-off views that a partition can read on
their own, and the findings of reading release 1.0's hand-off as a partition's
integration would (doc/design_review.rst, rows 26 to 31). The RTL, the
constraints, the floorplan and the layout are unchanged. What changed:

- The constraints of each mode (build/views/kookaburra_func.sdc and
  kookaburra_shift.sdc) are written as the final session expands them: every
  port budget names its reference register, and the files source nothing and
  name no path. The functional-only kookaburra.sdc is gone. `make check-views`
  reads each at SS and FF with only the hand-off netlist, SPEF and the kit's
  libraries and repeats the final stage's worst setup and hold within 1 ps.
- The final stage writes every scene's worst slack on parasitics extracted after
  the fillers (build/final/kookaburra.timing.txt).
- The functional timing models have no hold arc at rst_n and presetn, which are
  asynchronous into their synchronizers, and their setup figure is the delay into
  the synchronizer; the integration notes say how the partition bounds them.
- Shift-mode timing models at SS, TT and FF, committed in views/ beside the
  functional ones and held equal to a fresh build by sign-off.
- Every driver without parasitics in the views is listed by net and class (224,
  all without a load), and `make check-views` fails on any other.
- The testbench sends a return at the last edge of each core reset and one at the
  first edge after it; the specification's test list says why the mutant that
  resets keys_in_done to 1 cannot be seen at the ports.

Commits after 2967610 add run records, documents, and two report targets for DRC
draws (`make drc-seeds`, `make drc-windows`, run r27); no build result changes.

## Release 1.0

Release 1.0 was signed off as the design at commit 5061d23, built from a clean
checkout by `make && make signoff SIGNOFF_FLAGS=--release` (run r24), which ended
SIGNOFF PASS with the release bars: 30 checks passed, none failed, and the record check
found every main figure within 2% of run r23's (setup, hold, drop and power the same). It
is tagged 1.0. It contains:

- the RTL (rtl/), its reference model (model/) and the testbench with its generated
  cases (tb/, tests/);
- the constraints of func and shift (constraints/), and the flow that builds the
  routed, filled layout and its GDS from them (flow/, tools/, `make`);
- the hand-off views, built by `make views`: GDS, LEF, Liberty at SS, TT and FF, the
  netlists, SPEF and the SDC of each mode; the LEF and the three Liberty files are
  committed in views/ (release 1.0.1 adds the shift-mode models and replaces the
  constraints, as above);
- the sign-off configuration (signoff/), the run records (runs/) and the documents
  (doc/: the specification, the interface, the integration notes).

Its known weaknesses and open items are listed under Open below.

## Closed

- RTL of every unit at full size, frozen at 7b28bb0 with one reviewed change after it,
  and the reference model with its generated cases.
- The testbench with its runs, coverage and mutants, all in CI, and the clock-activity
  bench.
- Constraints for func and shift. Every layout stage that times or repairs reads both
  modes at every corner it times, as sign-off does.
- The flow from synthesis through scan, placement, the clock tree, global and detailed
  routing, the routing ECO and fill, the GDS merge and the hand-off views. The outline is
  fixed in the settings. Each synchronizer's two stages stand side by side (1.35 µm).
- The grid keeps every supply strap on M8 and M9; the SRAMs reach the M8 straps through
  stacks along their pins (1.19% drop at worst).
- Every sign-off check passes on the routed design (runs r23, r25 and r26).
- The hand-off views: the LEF and the functional and shift-mode Liberty at SS, TT
  and FF committed in views/ and held equal to a fresh build by sign-off; each mode's
  expanded constraints, the netlists and the SPEF in the build folder. `make
  check-views` checks them against the layout, the constraints and the final stage's
  timing, the reset ports' arcs, and every driver left without parasitics. The LEF's
  supply pins are the M9 straps, where the partition feeds the block; the M8 straps
  lie under its M8 obstruction, so M8 carries no pin.
- The project's own checks pass on the routed netlist: the power ratios, clock gating,
  the Vt share, scan shift, reset X, the clock tree, latency, scan_en timing, the views
  and the tree depth limit.

## Open

- Mutant 103, the tree-too-deep error flag stuck at 0, survives. The flag needs at
  least 1,835,009 primitives from the ports, far more than a run can stream. Sign-off's
  design check forbids the main bench to look inside the design, and its mutants run on
  a renamed flat copy, so no sign-off bench can preset the levels. A bench of its own
  (`make check-depth-limit`) presets level 15 on the RTL and sees the error bit; it is
  not a sign-off bench.
- Mutant 18, the scatter index stage's clock gate held open, changes no output, so the
  main bench cannot see it from the ports; only the clock-activity bench (an extra
  bench, which does not count at a release) catches it, and it bounds only the
  scatter's four stage gates. The review asked for both mutants to be caught by the
  main bench; neither can be under sign-off's rules, and the bars are met without them.
- The DRC deck runs on the windows that sign-off draws (62 of 308). Fourteen more
  draws on the same layout (`make -j3 drc-seeds DRC_SEEDS="2 3 ... 15"`, run r27) were
  all clean, and with run r25's draw they reached 235 of the 308 windows (`make
  drc-windows`). The draw favours windows with cells: of the 73 never drawn, 41 lie
  mostly over an SRAM, 22 on the die's edge and 10 elsewhere. Those windows, about a
  quarter of the die, have not been checked by the deck. A KLayout count finds no M5
  or M7 shape wider than the deck's limits across the layer's direction.
- The hand-off views' three SPEF files are equal, because the kit has one extraction
  model, and that extraction reads func SS setup at +5.3 ps where sign-off's own reads
  +15.0 ps. The timing models leave out exceptions with -to or -through: the reset
  ports are set right by the view rule (no hold arc, the delay into the synchronizer
  as setup), and the crossings inside the unit reach no port. The SRAMs have a typical
  view only, so every figure through an SRAM is an estimate.
- The routing ECO extracts the routed layout but does not read the result back into
  timing, so its repair and its reports saw no wire parasitics (design review, row
  31). The final stage's report and sign-off time the wires; changing the ECO would
  change the signed-off layout, so it is left for the next layout change.
- Mutant 90 (keys_in_done's reset value inverted) changes no output. Runs r23, r24,
  r25 and r26 settled it as such and drew another, so the control figure by the main
  bench alone was 95%. In a clean build of commit 68513bd the same draw counted it as a
  survivor, giving 90.0% (18 of 20). Sign-off redraws a mutant only when its proof ends
  within its time limit, and counts one still undecided as a survivor. Here the proof
  took 7.4 to 10.0 s of its 31 s limit in every run whose logs were kept; that build's
  logs were not, so why its proof did not end there is not confirmed. Both figures
  are above the bar of 70%.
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
parasitics, and the tree depth limit), and
`make -k checks-faults` shows each of them failing on a bad input. `make views-commit`
renews the committed views from the final layout. `make -j3 drc-seeds DRC_SEEDS="2 3 4"`
runs sign-off's DRC on other draws of windows, each in a folder of its own, and `make
drc-windows` counts the windows that the passing draws reached together.

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
with the ASAP7 platform of OpenROAD-flow-scripts.
