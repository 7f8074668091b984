# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro clocked at 1.1 GHz
(909 ps), with an APB register port on its own clock and seven SRAMs.

![placed layout](runs/placed.png)

The picture is the placed design of run r14. The specification is in
doc/plan.rst, the ports and registers in doc/interface.rst, the driver's
sequence in doc/integration.rst and the review findings in
doc/design_review.rst.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clock, func, SS, placed | 909 ps | WNS +6.6 ps, TNS 0 | r14, a6c48d0 |
| clock, func, SS, clock tree (estimates) | 909 ps | WNS +1.9 ps, hold +10.0 ps | r15, a6c48d0 |
| clock, func, SS, global route (estimates) | 909 ps | WNS +23.5 ps, TNS 0, hold +8.3 ps | r16, 2aa6cb4 |
| hold, shift, clock tree | ≥ 0 | +10.0 ps after the reset synchronizer exceptions (−19.2 ps before) | r15 second tree, 2e4e091 |
| cells | about 48,000 | 59,810 synthesized, 64,285 placed | r14, a6c48d0 |
| radix | nearer 48,000 cells | 16 bins (59,825) against 32 bins (72,026) | r06, 2d12b9c |
| sort rate, marginal | ≤ 2.0 cycles/key (32 bins) | 2.4995 at 16 bins, open | bench workload, a6c48d0 |
| sort overhead | ≤ 2,048 cycles | 3,043 (995 at 2.5 cycles/key), open | bench workload, a6c48d0 |
| key latency | ≤ 6 cycles | 5 | bench workload, a6c48d0 |
| utilization at floorplan | 53% | 53.9% placed | r14, a6c48d0 |
| SLVT share | ≤ 32% | 19.6% placed, 18.5% after the tree | r14 and r15, a6c48d0 |
| clock-gated flip-flops | ≥ 90% | 94.3% (synthesized netlist) | own check, a6c48d0 |
| idle power / sort power | ≤ 15% | 5.3% (synthesized netlist, no parasitics) | own check, a6c48d0 |
| quarter-load power / sort power | ≤ 40% | 40.3%, open | own check, a6c48d0 |
| equivalence, placed netlist to RTL | equivalent | equivalent | CI, a6c48d0 |
| crossings and structure, placed design | pass | 9 of 9 and 7 of 7 items pass | sign-off --only crossings,structure, e0def7d |

Power figures come from the synthesized netlist without extracted parasitics or
clock tree, so they are estimates.

## Closed

- RTL of every unit at full size, the reference model and its generated cases.
- The testbench with its runs, and the mutants: sign-off groups lock, design,
  bench and mutants pass in CI.
- Constraints for func and shift, the flow through detailed placement at SS with
  scan stitched in eight chains, and the early sign-off of the placed design
  (constraints, exceptions, taps).

## Open

- Global routing has run once (r16). Detailed routing, the ECO stage, fill and the GDS merge are
  written as flow stages (`make final`) but have not been run. The whole
  sign-off (`signoff run signoff/kookaburra.toml`) has not been run on a routed
  layout, so timing, layout, decks and power have no sign-off figure yet.
- The GDS merge (`make gds`) and the hand-off views (`make views`: LEF, Liberty at SS,
  TT and FF, netlist, SPEF, SDC) have been tried on the placed and clock-tree designs only.
  The kit has one extraction model, so the three SPEF files are equal, and the timing
  model leaves out exceptions with -to or -through.
- Power and drop sign-off need the routed layout; the feed points in the configuration
  have not been tried.
- The two locked sort goals are set for 32 bins and are listed in
  signoff/pending. The quarter-load power ratio misses by 0.3 points.
- Coverage is measured by the sign-off's coverage check but is not yet in CI.
- RTL freeze has not been declared.
- With scan_en free in the layout repair, paths from scan_en into the scan-enable pins
  of pclk flip-flops miss the clk-to-pclk bound by 116 ps (r15); the shift constraints
  have not been timed since their reset exceptions changed.
- The core reset synchronizer's two stages are placed 46 µm apart, which shortens the
  first stage's settling time.
- Known weaknesses: the lane queue can index past its last entry in a cycle whose
  read is discarded (the equivalence check needs don't-care X there); the tree
  builder runs at about 16 cycles a primitive; the tree-too-deep error is not
  reached by the bench; the SRAM models have a typical view only; the unit cannot
  tell an old fetch-and-add return from a new one after a core reset, so the
  driver's fence is required.

## Building and testing

`make` runs synthesis, floorplan, power grid, scan replacement, placement,
stitching, the clock tree, routing and fill, each stage saving its database
under build/. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/kookaburra.toml --only
lock,design,bench,mutants`, the flow through placement with its floorplan check,
the equivalence of the placed netlist and the early sign-off on the placed DEF.
`make -k checks` runs the project's own checks (clock gating, Vt share, reset
X, scan shift, power ratios, clock tree, latency).

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
with the ASAP7 platform of OpenROAD-flow-scripts.
