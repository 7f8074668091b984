# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro in two speed grades
on one layout, clocked at 1.1 GHz (909 ps) or 1.2 GHz (833 ps), with an APB
register port on its own clock, seven SRAMs, and spare cells for metal-only
revisions.

![routed layout](runs/routed.png)

The picture shows release 1.4's routed and filled base layers from run r49 (commit
051fe4a), which run r50 rebuilt byte for byte. Release 1.4.1 changes only wires on
M1 to M3 over them. The design is described in the
[Kookaburra-BVH specification](doc/plan.rst), the
[Kookaburra-BVH interface specification](doc/interface.rst), the
[Kookaburra-BVH integration notes](doc/integration.rst) and the
[Kookaburra-BVH design review](doc/design_review.rst), and each release in
[Kookaburra-BVH releases](doc/releases.rst).

## Status

Release 1.4.1 is signed off at both speed grades as the design at commit a4eea5a.
It is the first metal-only revision: pass 8 zeroes its share of table 1, and ID
reads 0x4B42_0002. Run r52 built it from a clean checkout, base layers and
revision, and ran `make signoff-eco` and `make signoff-eco-1200mhz` with
`SIGNOFF_FLAGS=--release`. Both ended **SIGNOFF PASS** with the release bars, 31 checks passed, lock and frozen among them, and record 30 of 30. `make -k eco-checks` and `make -k
eco-checks-faults` passed there at both grades. Sign-off's DRC on six draws of the revision's layout reached 181 of the 308 windows, all clean, but not the window over the patch gates.

Release 1.4, the base layers with 69 groups of spare cells and the tie-driven ID
revision field, is signed off as the design at commit 051fe4a (run r50: SIGNOFF
PASS with the release bars at both grades, own checks and faults passing). Releases
1.3 (9d343ff, r48), 1.2 (bfb5fc6, r38), 1.1 (efe8c94, r33), 1.0.1 (2967610, r26)
and 1.0 (5061d23, r24) stay signed off. CI (`.ci/run` with an empty HOME, in a fresh clone of commit a4eea5a) ran the test command with exit 0 in 940 s.

Nothing is pending, so neither signoff/pending nor tb/pending exists. The
testbench of release 1.4 equals release 1.3's. Release 1.4.1's RTL, model and
testbench changes are patches in eco/ that make applies to a copy, and its
testbench's new checks fail on release 1.4's netlist. The locked limits bound the
clock at 909 ps, so the 1.2 GHz configurations hold their period and crossing
bounds to 833 ps by goals. The RTL was frozen at commit 7b28bb0, with three
reviewed changes of function after it (commit 216a060, release 1.3's isolation of
the encoder and tree builder, and release 1.4.1's pass 8 zeroing) and one of
structure (release 1.4's revision ties).

## Targets and results

Each row names the run and the commit of its figures.
Release 1.4's (run r50) are the same to the digits shown where not given.

| Target | Limit | 1.1 GHz (909 ps) | 1.2 GHz (833 ps) | Run, commit |
|---|---|---|---|---|
| standard-cell power, sort window at TT | ≤ 11.998 mW at 1.1 GHz; ≤ 13.09 mW at 1.2 GHz | 11.298 mW | 12.298 mW | own check, r52, a4eea5a |
| idle power / sort power | ≤ 15% | 5.47% | 5.27% | own check, r52, a4eea5a |
| quarter-load power / sort power | ≤ 40% | 38.75% | 38.69% | own check, r52, a4eea5a |
| u_encode, u_tree in the sort window | ≤ 0.060 mW each at 1.1 GHz | 0.055, 0.058 mW | 0.058, 0.061 mW (own bound 0.065: the 1.1 GHz bound scaled by frequency, set by no requirement) | own check, r52, a4eea5a |
| power, sort window at TT, sign-off | ≤ 33.06 mW; ≤ 36.07 mW (goals) | 29.48 mW | 30.46 mW | r52, a4eea5a |
| hold-repair cells, every stage | ≤ 3,500 | 1,302 | same layout | r49, 051fe4a |
| clock, both modes, SS to FF, routed | 909 ps; 833 ps | setup +108.7 ps, hold +7.8 ps | setup +32.7 ps, hold +7.8 ps | r52, a4eea5a |
| static drop per rail | ≤ 3% | VDD 1.087%, VSS 1.158% | VDD 1.092%, VSS 1.162% | r52, a4eea5a |
| power straps | M8 and M9 | M8 and M9 only | same layout | r52, a4eea5a |
| DRC, LVS, routing, grid | clean | clean (DRC: 181 of 308 windows in six draws of the revision's layout) | clean | r52, a4eea5a |
| masks changed by release 1.4.1 | as few as the patch allows, M8 and M9 never | M1, V1, M2, V2, M3 (frozen check: V3 to M9 unchanged) | same | r52, a4eea5a |
| cells added, removed, moved or resized by release 1.4.1 | none | none (frozen check: base layers) | same | r52, a4eea5a |
| spare cells | about 1% of cell area, every flop within reach | 1,179 cells in 69 groups, 136.2 µm² (1.3%), every flop within 20 µm; 1,177 left after release 1.4.1 | same | r49, r52, a4eea5a |
| equivalence, crossings, structure | pass | pass | pass | r52, a4eea5a |
| mutants, all / control | ≥ 85% / ≥ 70% | 96.7% / 95% by the main bench alone, at the release bars | same bench | r52, a4eea5a |
| coverage, lines / branches | ≥ 90% | 99.6% / 97.9% by the main bench alone | same bench | r52, a4eea5a |
| cells | 60,000 planned, ≤ 1.5 times by the size check | 60,554 synthesized (base layers) | same netlist | r50, 051fe4a |
| die area | ≤ 28,200 µm² | 28,175 µm² | same layout | r52, a4eea5a |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | 2.4995 | r52, a4eea5a |
| sort overhead | ≤ 2,048 cycles | 995 | 995 | r52, a4eea5a |
| key latency | ≤ 6 cycles | 5 | 5 | own check, r52, a4eea5a |
| scatter loop in one cycle | met at SS and FF | setup +126.0 ps at SS | setup +50.0 ps at SS | own check, r52, a4eea5a |
| utilization, routed | 53% at floorplan | 54.0% | same layout | r50, 051fe4a |
| abstract | release 1.1's | equal | equal | own check and rebuilt, r52, a4eea5a |
| SLVT share | ≤ 32% | 10.65% | same layout | own check, r52, a4eea5a |
| clock-gated flip-flops | ≥ 90% | 97.44% | same layout | own check, r52, a4eea5a |
| scan shift and chains, eight chains | pass, equal to the base's order | pass | pass | own check, r52, a4eea5a |
| encoder and tree builder inputs outside their passes | no change | none | none | own check, r52, a4eea5a |
| control outputs unknown after reset | 0 | 0 | 0 | own check, r52, a4eea5a |

The own check's power is simulated on the routed netlist at TT without delays, so
it counts no glitches. runs/runs.csv lists every run and its record.

## Closed

- Release 1.4.1 and release 1.4 are signed off at both grades with the release
  bars, and every own check and its fault passes at both grades (runs r52, r50).
- Every target in the table above is met at both grades.
- The spare cells, the revision ties and the metal-only revision flow (patch,
  proof, held-wire routing, frozen sign-off) rebuild from a clean checkout with
  `make`, byte for byte for the base layers.
- The review of the spare and revision plans is closed in the design review,
  rows 58 to 64.

## Open

- Layout may not resize a scan flop, though its clock-to-output (114 to 141 ps at
  SS) is the largest single delay on most paths.
- The floorplan now expects 1,350 hold buffers beside the spares, and the routed
  layout uses 1,302, so a layout that needs more hold repair would not fit the
  budget that the core check counts.
- u_encode and u_tree draw 0.055 and 0.058 mW of their 0.060 mW at 1.1 GHz, up
  from 0.044 and 0.033 in release 1.3; the growth was not traced.
- The west data inputs' hold cells and the ungated clock roots are not recovered.
- Mutants 18 and 106 survive the main bench. Mutant 18 changes no output and only
  the clock-activity bench sees it. Mutant 106 needs 1,835,009 primitives, so
  `make check-depth-limit` checks the flag outside sign-off.
- Sign-off's DRC has reached 181 of the 308 windows of release 1.4.1's layout in six draws, all clean (run r52), and not the window over its patch gates. Release 1.4's base layers were drawn once, in sign-off (62 windows, run r50).
- Metal-only revisions: the make rules hold one revision in build/eco, so a next
  revision needs its own folder and keeps release 1.4.1's patches beside its own;
  the patch finder maps only changed registers' next state (no new register, no
  changed output); a net that loses a pin is routed again whole on M2 and M3; the
  timing repair's spare-buffer move has never been taken in a layout.
- The spare flops' scan hops are reported but held by no check (2 of 138 over
  20 µm, longest 38.8 µm).
- The SRAMs have a typical view only, so every figure through an SRAM is an
  estimate. The timing models leave out exceptions with -to or -through.
- After a core reset the unit cannot tell an old fetch-and-add return from a new
  one, so the driver's fence is required.

## Building and testing

The project needs the `signoff` command, which is its sign-off, the ASAP7 platform
of OpenROAD-flow-scripts, and the synthesis, layout, simulation and equivalence
tools listed in tools/README.rst.

`make` runs synthesis and the layout stages of the base layers, then the metal-only
revision's patch, proof and layout stages, and writes the GDS and the hand-off
views of both under build/ and build/eco/. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the model's tests for both revisions, `signoff run
signoff/kookaburra.toml --only lock,design,bench,mutants,coverage` and the same for
signoff/kookaburra_eco.toml, the flow through placement with its floorplan check,
the equivalence of the placed netlist and the early sign-off.

| Command | Result |
|---|---|
| `make signoff`, `make signoff-1200mhz` | whole sign-off of release 1.4's base layers at 1.1 or 1.2 GHz |
| `make signoff-eco`, `make signoff-eco-1200mhz` | whole sign-off of release 1.4.1 |
| `make -k checks`, `make -k eco-checks` | own checks at 909 ps, or 833 ps with `GRADE=1200mhz` |
| `make -k checks-faults`, `make -k eco-checks-faults` | each own check failing on a bad input |
| `make eco-patch`, `make eco-proof`, `make eco-layout`, `make eco-layers` | the revision's patch, its proof, its layout and the masks it changed |
| `make power-breakdown` | power by unit, clock tree level and gate |
| `make views-commit`, `make eco-views-commit` | committed views renewed |
| `make cell-kinds` | routed cells and area by kind, spares apart |
| `make drc-seeds`, `make eco-drc-seeds`, `make drc-windows` | DRC on other draws, and windows reached |
