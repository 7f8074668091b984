# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit that sits in each of a GPU's eight memory
partitions. It encodes primitive centroids to Morton codes, sorts them by radix
through memory with fetch-and-add histograms, and builds the bounding-volume
hierarchy over the sorted keys. The block is an ASAP7 macro in two speed grades
on one layout, clocked at 1.1 GHz (909 ps) or 1.2 GHz (833 ps), with an APB
register port on its own clock and seven SRAMs.

![routed layout](runs/routed.png)

The picture shows release 1.3's routed and filled layout from run r46 (commit
22702f3), which run r48 rebuilt byte for byte. The design is described in the
[Kookaburra-BVH specification](doc/plan.rst), the
[Kookaburra-BVH interface specification](doc/interface.rst), the
[Kookaburra-BVH integration notes](doc/integration.rst) and the
[Kookaburra-BVH design review](doc/design_review.rst), and each release in
[Kookaburra-BVH releases](doc/releases.rst).

## Status

Release 1.3 is signed off at both speed grades as the design at commit 9d343ff.
Run r48 built it from a clean checkout and ran `make signoff` and `make
signoff-1200mhz` with `SIGNOFF_FLAGS=--release`. Both ended **SIGNOFF PASS** with
the release bars, 30 checks passed and record 30 of 30, and `make -k checks` and
`make -k checks-faults` passed there at both grades. CI ran the test command in a
fresh clone of commit 9d343ff with exit 0 in 559 s. Releases 1.2 (commit bfb5fc6,
run r38), 1.1 (efe8c94, r33), 1.0.1 (2967610, r26) and 1.0 (5061d23, r24) stay
signed off. Releases 1.4 and 1.4.1 are in progress.

The testbench equals the locked copy, and nothing is pending. The locked limits
bound the clock at 909 ps, so the 1.2 GHz configuration holds its period and
crossing bounds to 833 ps by goals. The RTL was frozen at commit 7b28bb0, with two reviewed changes after it
(commit 216a060 and release 1.3's isolation of the encoder and tree builder).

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

The own check's power is simulated on the routed netlist at TT without delays, so
it counts no glitches. runs/runs.csv lists every run and its record.

## Open

- Layout may not resize a scan flop, though its clock-to-output (114 to 141 ps at
  SS) is the largest single delay on most paths.
- The netlist at 60,666 cells is over the 60,000 planned and leaves 14 µm² of the
  frozen core, which still counts 3,200 expected hold buffers.
- The west data inputs' hold cells (0.237 mW) and the ungated clock roots
  (0.275 mW) are not recovered (run r46).
- Mutants 18 and 106 survive the main bench. Mutant 18 changes no output and only
  the clock-activity bench sees it. Mutant 106 needs 1,835,009 primitives, so
  `make check-depth-limit` checks the flag outside sign-off.
- Sign-off's DRC has reached 231 of the 308 windows in 15 draws, all clean (run
  r47). The 77 never drawn, mostly over SRAMs or on the die's edge, are unchecked.
- The SRAMs have a typical view only, so every figure through an SRAM is an
  estimate. The timing models leave out exceptions with -to or -through.
- The layout tool and sign-off read hold up to 9.9 ps apart on long paths and at
  most 3.1 ps apart at ends under 20 ps, which the ECO's 7 ps margin covers.
- After a core reset the unit cannot tell an old fetch-and-add return from a new
  one, so the driver's fence is required.

## Building and testing

The project needs the `signoff` command, which is its sign-off, the ASAP7 platform
of OpenROAD-flow-scripts, and the synthesis, layout, simulation and equivalence
tools listed in tools/README.rst.

`make` runs synthesis and the layout stages and writes the GDS and the hand-off
views under build/. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/kookaburra.toml --only
lock,design,bench,mutants,coverage`, the flow through placement with its floorplan
check, the equivalence of the placed netlist and the early sign-off.

| Command | Result |
|---|---|
| `make signoff`, `make signoff-1200mhz` | whole sign-off at 1.1 or 1.2 GHz |
| `make -k checks` | own checks at 909 ps, or 833 ps with `GRADE=1200mhz` |
| `make -k checks-faults` | each own check failing on a bad input |
| `make -k eco-checks`, `make -k eco-checks-faults` | the same on the metal-only revision, into build/eco/checks |
| `make power-breakdown` | power by unit, clock tree level and gate |
| `make stage-power POWER_STAGE=cts` | power check before routing |
| `make views-commit` | committed views renewed |
| `make hold-repair-report` | hold cells by stage and cause |
| `make cell-kinds` | routed cells and area by kind |
| `make drc-seeds`, `make drc-windows` | DRC on other draws, and windows reached |
