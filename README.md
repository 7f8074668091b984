# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro in two speed grades
on one layout, clocked at 1.1 GHz (909 ps) or 1.2 GHz (833 ps), with an APB
register port on its own clock, seven SRAMs, and spare cells for metal-only
revisions. A compact derivative, release 1.5, fits a lower slot of 210.384 ×
115.020 µm.

![routed layout](runs/routed.png)

The picture shows release 1.4's routed and filled base layers from run r49 (commit
051fe4a), which runs r50, r59 and r60 rebuilt byte for byte. Release 1.4.1 changes only
wires on M1 to M3 over them. The compact derivative's routed layout is in
[runs/compact_routed.png](runs/compact_routed.png) (run r58, rebuilt byte for byte by
run r59). The design is described in the
[Kookaburra-BVH specification](doc/plan.rst), the
[Kookaburra-BVH interface specification](doc/interface.rst), the
[Kookaburra-BVH integration notes](doc/integration.rst) and the
[Kookaburra-BVH design review](doc/design_review.rst), and each release in
[Kookaburra-BVH releases](doc/releases.rst).

## Status

Release 1.5, the compact derivative, is signed off at 1.1 GHz as the design at
commit 85f8946. It has release 1.4.1's function on base layers of its own in a die
of 210.384 × 115.020 µm (24,198 µm²), and ID reads 0x4B42_0101. Run r59 built it
from a clean checkout, where `make` also rebuilt release 1.4's and release 1.4.1's
final DEFs byte for byte, and ran `make signoff-compact` and `make signoff-eco`
with `SIGNOFF_FLAGS=--release`. Both ended **SIGNOFF PASS** with the release bars,
lock and record among their checks. `make -k compact-checks` and
`make -k compact-checks-faults` passed there, and sign-off's DRC ran clean on the
derivative's own draw and two more. `make signoff` of the base layers failed only
its rebuilt check there, because views/ has held release 1.4.1's views since
a4eea5a. Commit d685a1f gives the base its own committed views, and run r60 rebuilt
all three layouts byte for byte from a clean checkout of it, where `make signoff`
ended **SIGNOFF PASS** with the release bars (30 passed, rebuilt and record among
them).

Release 1.4.1 (a4eea5a, r52) and release 1.4 (051fe4a, r50) stay signed off at
both grades, as do releases 1.3 (9d343ff, r48), 1.2 (bfb5fc6, r38), 1.1 (efe8c94,
r33), 1.0.1 (2967610, r26) and 1.0 (5061d23, r24). CI (`.ci/run` with an empty
HOME, in a fresh clone of commit ef1519d) ran the test command with exit 0 in
859 s.

Nothing is pending, so neither signoff/pending nor tb/pending exists. The
derivative's testbench is release 1.4.1's with ID's value changed, one line
(runs/r59_release.rst). Release 1.4.1's and the derivative's RTL, model and
testbench changes are patches in eco/ and compact/ that make applies to copies.
The locked limits bound the clock at 909 ps, so the 1.2 GHz configurations hold
their period and crossing bounds to 833 ps by goals. The RTL was frozen at commit
7b28bb0, with three reviewed changes of function after it (commit 216a060, release
1.3's isolation of the encoder and tree builder, and release 1.4.1's pass 8
zeroing) and two of structure (release 1.4's revision ties and the derivative's ID
issue field).

## Targets and results

Each row names the run and the commit of the two grades' figures, which are
release 1.4.1's; release 1.4's (run r50) are the same to the digits shown where not
given. The compact derivative's come from run r59 at commit 85f8946, own checks
included.

| Target | Limit | 1.1 GHz (909 ps) | 1.2 GHz (833 ps) | Compact, 1.1 GHz (r59, 85f8946) | Run, commit |
|---|---|---|---|---|---|
| standard-cell power, sort window at TT | ≤ 11.998 mW at 1.1 GHz; ≤ 13.09 mW at 1.2 GHz | 11.298 mW | 12.298 mW | 11.698 mW | own check, r52, a4eea5a |
| idle power / sort power | ≤ 15% | 5.47% | 5.27% | 6.31% | own check, r52, a4eea5a |
| quarter-load power / sort power | ≤ 40% | 38.75% | 38.69% | 38.62% | own check, r52, a4eea5a |
| u_encode, u_tree in the sort window | ≤ 0.060 mW each at 1.1 GHz | 0.055, 0.058 mW | 0.058, 0.061 mW (own bound 0.065: the 1.1 GHz bound scaled by frequency, set by no requirement) | 0.056, 0.035 mW | own check, r52, a4eea5a |
| power, sort window at TT, sign-off | ≤ 33.06 mW; ≤ 36.07 mW (goals) | 29.48 mW | 30.46 mW | 29.90 mW | r52, a4eea5a |
| hold-repair cells, every stage | ≤ 3,500 | 1,302 | same layout | 1,670 (r57, the same DEF) | r49, 051fe4a |
| clock, both modes, SS to FF, routed | 909 ps; 833 ps | setup +108.7 ps, hold +7.8 ps | setup +32.7 ps, hold +7.8 ps | setup +89.4 ps, hold +6.8 ps (at 833 ps: setup +13.4 ps, hold +6.8 ps, 30.92 mW, probe of r58, not signed off) | r52, a4eea5a |
| static drop per rail | ≤ 3% | VDD 1.087%, VSS 1.158% | VDD 1.092%, VSS 1.162% | VDD 1.104%, VSS 1.194% | r52, a4eea5a |
| power straps | M8 and M9 | M8 and M9 only | same layout | M8 and M9 only | r52, a4eea5a |
| DRC, LVS, routing, grid | clean | clean (DRC: 203 of 308 windows in eight draws of the revision's layout, r54) | clean | clean (DRC: 111 of 264 windows in three draws) | r52, a4eea5a |
| masks changed by release 1.4.1 | as few as the patch allows, M8 and M9 never | M1, V1, M2, V2, M3 (frozen check: V3 to M9 unchanged) | same | new base layers | r52, a4eea5a |
| cells added, removed, moved or resized by release 1.4.1 | none | none (frozen check: base layers) | same | new base layers | r52, a4eea5a |
| spare cells | about 1% of cell area, every flop within reach | 1,179 cells in 69 groups, 136.2 µm² (1.3%), every flop within 20 µm; 1,177 left after release 1.4.1 | same | 975 cells in 57 groups, 112.7 µm² (r58, the same DEF), every flop within 20 µm | r49, r52, a4eea5a |
| equivalence, crossings, structure | pass | pass | pass | pass | r52, a4eea5a |
| mutants, all / control | ≥ 85% / ≥ 70% | 96.7% / 95% by the main bench alone, at the release bars | same bench | 96.7% / 95% | r52, a4eea5a |
| coverage, lines / branches | ≥ 90% | 99.6% / 97.9% by the main bench alone | same bench | 99.6% / 97.9% | r52, a4eea5a |
| cells | 60,000 planned, ≤ 1.5 times by the size check | 60,554 synthesized (base layers) | same netlist | 60,426 synthesized | r50, 051fe4a |
| die area | ≤ 28,200 µm² | 28,175 µm² | same layout | 24,198 µm² (goal ≤ 24,200) | r52, a4eea5a |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | 2.4995 | 2.4995 | r52, a4eea5a |
| sort overhead | ≤ 2,048 cycles | 995 | 995 | 995 | r52, a4eea5a |
| key latency | ≤ 6 cycles | 5 | 5 | 5 | own check, r52, a4eea5a |
| scatter loop in one cycle | met at SS and FF | setup +126.0 ps at SS | setup +50.0 ps at SS | setup +107.8 ps at SS | own check, r52, a4eea5a |
| utilization, routed | 53% at floorplan | 54.0% | same layout | 63.8% (62.4% at floorplan) | r50, 051fe4a |
| abstract | release 1.1's | equal | equal | its own outline, rebuilt | own check and rebuilt, r52, a4eea5a |
| SLVT share | ≤ 32% | 10.65% | same layout | 11.82% | own check, r52, a4eea5a |
| clock-gated flip-flops | ≥ 90% | 97.44% | same layout | 97.43% | own check, r52, a4eea5a |
| scan shift and chains, eight chains | pass, equal to the base's order | pass | pass | pass | own check, r52, a4eea5a |
| encoder and tree builder inputs outside their passes | no change | none | none | none | own check, r52, a4eea5a |
| control outputs unknown after reset | 0 | 0 | 0 | 0 | own check, r52, a4eea5a |

The own check's power is simulated on the routed netlist at TT without delays, so
it counts no glitches. runs/runs.csv lists every run and its record.

## Closed

- Release 1.5, the compact derivative, is signed off at 1.1 GHz with the release
  bars, and its own checks and their faults pass (run r59). Of three floorplans
  judged at global route, the one with the histogram pair on the south edge left
  the fewest edges over capacity and routed clean (runs r55 to r57).
- Releases 1.4.1 and 1.4 rebuild byte for byte from a clean checkout (runs r59
  and r60). Release 1.4.1 passes sign-off again with the release bars (run r59),
  and release 1.4's base layers with their own committed views (run r60).
- The rise of release 1.4's figures over release 1.3's is traced (run r53): the
  netlist that the revision ties changed, the spare flops' scan hops behind their
  own clock gates (181 hold cells), and the breakdown's charging of shared
  inverters to u_tree and u_encode.
- Sign-off's DRC has drawn the windows over release 1.4.1's patch gates and their
  rerouted wiring, (15,5) and (15,6), clean (run r54, seeds 8 and 13), and 203 of
  its 308 windows in all.
- The README's 1.2 GHz bound of 0.065 mW on u_encode and u_tree is the 1.1 GHz
  bound scaled by frequency, which no requirement sets.
- The reviews of the spare, revision and derivative plans are closed in the
  design review, rows 58 to 74.

## Open

- The derivative's timing closes at 833 ps in a probe of sign-off's slack,
  clocks, electrical, power and drop checks (setup +13.4 ps, hold +6.8 ps, run
  r58), but no configuration signs it off at 1.2 GHz.
- The derivative's west data inputs take 1,392 hold cells against the base's 942
  (1,670 in all, of 3,500), and the cause is not traced beyond the lower, closer
  west pins. The base's floorplan counts 1,350 hold buffers and uses 1,302.
- The derivative's feed points lie 9.45 µm lower against the south edge than the
  base's, so a partition whose bumps keep the base's rows lands two rows on it,
  and the drop was analysed only with its own three rows.
- Global route of the derivative leaves 1,410 edges over the adjusted capacity
  (the base 112), all with free tracks, and the router cleared them. A change that
  adds horizontal wiring under the tree group has little room.
- Layout may not resize a scan flop, though its clock-to-output (114 to 141 ps at
  SS) is the largest single delay on most paths.
- The west data inputs' hold cells and the ungated clock roots are not recovered.
- Mutants 18 and 106 survive the main bench. Mutant 18 changes no output and only
  the clock-activity bench sees it. Mutant 106 needs 1,835,009 primitives, so
  `make check-depth-limit` checks the flag outside sign-off.
- Sign-off's DRC has not drawn 105 of release 1.4.1's windows. Release 1.4's base
  layers were drawn once (62 windows, run r50), the derivative's in three draws
  (111 of 264 windows, run r59).
- Metal-only revisions: the make rules hold one revision in build/eco, so a next
  revision needs its own folder and keeps release 1.4.1's patches beside its own;
  the patch finder maps only changed registers' next state (no new register, no
  changed output); a net that loses a pin is routed again whole on M2 and M3; the
  timing repair's spare-buffer move has never been taken in a layout. The
  derivative has no metal revision.
- The spare flops' scan hops are reported but held by no check (2 of 138 over
  20 µm in the base, longest 38.8 µm).
- The SRAMs have a typical view only, so every figure through an SRAM is an
  estimate. The timing models leave out exceptions with -to or -through.
- After a core reset the unit cannot tell an old fetch-and-add return from a new
  one, so the driver's fence is required.

## Building and testing

The project needs the `signoff` command, which is its sign-off, the ASAP7 platform
of OpenROAD-flow-scripts, and the synthesis, layout, simulation and equivalence
tools listed in tools/README.rst.

`make` runs synthesis and the layout stages of the base layers, then the metal-only
revision's patch, proof and layout stages, then the compact derivative's synthesis
and layout, and writes the GDS and the hand-off views of each under build/,
build/eco/ and build/compact/ (22 minutes from empty in run r59). The test command,
which CI runs through `.ci/run`, is

    make ci

It runs the model's tests for both revisions and the derivative, `signoff run
signoff/kookaburra.toml --only lock,design,bench,mutants,coverage` and the same for
signoff/kookaburra_eco.toml, the flow through placement with its floorplan check,
the equivalence of the placed netlist and the early sign-off. The derivative's
layout is not in CI.

| Command | Result |
|---|---|
| `make signoff`, `make signoff-1200mhz` | whole sign-off of release 1.4's base layers at 1.1 or 1.2 GHz |
| `make signoff-eco`, `make signoff-eco-1200mhz` | whole sign-off of release 1.4.1 |
| `make signoff-compact` | whole sign-off of the compact derivative at 1.1 GHz |
| `make compact-layout`, `make -k compact-checks`, `make -k compact-checks-faults` | the derivative's layout, its own checks and their faults |
| `make compact-groute COMPACT_VARIANT=compact_a` | a floorplan trial to global route, with settings flow/compact_a.tcl |
| `make -k checks`, `make -k eco-checks` | own checks at 909 ps, or 833 ps with `GRADE=1200mhz` |
| `make -k checks-faults`, `make -k eco-checks-faults` | each own check failing on a bad input |
| `make eco-patch`, `make eco-proof`, `make eco-layout`, `make eco-layers` | the revision's patch, its proof, its layout and the masks it changed |
| `make power-breakdown` | power by unit, clock tree level and gate |
| `make views-commit`, `make eco-views-commit`, `make compact-views-commit` | committed views renewed |
| `make cell-kinds` | routed cells and area by kind, spares apart |
| `make drc-seeds`, `make eco-drc-seeds`, `make compact-drc-seeds`, `make drc-windows` | DRC on other draws, and windows reached (`DRC_REVISION=eco` or `compact`) |
