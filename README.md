# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit in each of a GPU's eight memory partitions.
It encodes primitive centroids to Morton codes, sorts them by radix through memory
with fetch-and-add histograms, and builds the bounding-volume hierarchy over the
sorted keys. The block is an ASAP7 macro with seven SRAMs, an APB register port on
its own clock and spare cells for metal-only revisions. One layout serves two
speed grades, 1.1 GHz (909 ps) and 1.2 GHz (833 ps), and compact derivatives fit a
lower slot of 210.384 × 115.020 µm.

![routed layout](runs/routed.png)

The picture shows release 1.7's full-size block, its base layers with the metal
revision, routed at commit 069dc2e (run r67; rebuilt byte for byte in run r69). The derivatives' layouts are in
[runs/compact_routed.png](runs/compact_routed.png) and
[runs/compact_rf_routed.png](runs/compact_rf_routed.png). The
design is described in the [Kookaburra-BVH specification](doc/plan.rst), the
[Kookaburra-BVH interface specification](doc/interface.rst), the
[Kookaburra-BVH integration notes](doc/integration.rst) and the
[Kookaburra-BVH design review](doc/design_review.rst), and each release in
[Kookaburra-BVH releases](doc/releases.rst).

## Status

Release 1.7 repairs three faults of the function and lays every configuration
out again: the full-size block (ID 0x4B42_0302, the metal revision of
base layers 0x4B42_0301) at 1.1 and 1.2 GHz, the compact derivative (0x4B42_0401)
and the register-file derivative (0x4B42_0501) at 1.1 GHz. All six configurations
are **SIGNOFF PASS** with the release bars from a clean checkout of 95d7a5b (run
r69, `make signoff-release`: RELEASE PASS, 6 of 6). Releases 1.4.1 and 1.5 stay
signed off at their commits.

## Targets and results

Sign-off figures come from run r67 at commit 069dc2e, which recorded them in
runs/signoff.csv, on the layouts that release run r69 judged (final DEFs byte
for byte); drop, mutants, coverage, sort rates and every sign-off pass or clean
(DRC, LVS, equivalence, metal changes) come from r69 (95d7a5b). Rows
marked (own) are the project's own checks on the same layouts, at the same
sources (r66 for the base at 909 ps, r68 for the rest); hold-repair cells are
`make cell-kinds` counts of r68's DEFs. The locked limits bound the
clock at 909 ps, so the 1.2 GHz configurations hold their period to 833 ps by
goals. Earlier releases' figures are in doc/releases.rst.

| Target | Limit | full size, 1.1 GHz | full size, 1.2 GHz | compact | register files |
|---|---|---|---|---|---|
| standard-cell power, sort window at TT (own) | ≤ 11.998 mW; ≤ 13.09 mW at 1.2 GHz | 11.398 mW | 12.498 mW | 11.598 mW | 11.998 mW (no margin) |
| idle power / sort power (own) | ≤ 15% | 4.81% | 4.62% | 6.19% | 5.40% |
| quarter-load power / sort power (own) | ≤ 40% | 38.59% | 38.23% | 38.44% | 38.07% |
| u_encode, u_tree in the sort window (own) | ≤ 0.060 mW each | 0.054, 0.037 mW | 0.057, 0.037 mW (own bound 0.065, scaled by frequency) | 0.048, 0.067 mW: **miss** | 0.050, 0.037 mW |
| power, sort window at TT | ≤ 33.06 mW; ≤ 36.07 mW (goals) | 29.62 mW | 30.61 mW | 29.76 mW | 30.15 mW |
| hold-repair cells, every stage | ≤ 3,500 | 1,557 | same | 1,565 | 1,017 |
| setup / hold, both modes, SS to FF | 909 ps; 833 ps | +102.6 / +5.1 ps | +26.6 / +5.1 ps | +99.3 / +8.5 ps | +96.1 / +6.8 ps |
| static drop per rail | ≤ 3% | VDD 1.092%, VSS 1.161% | VDD 1.096%, VSS 1.165% | VDD 1.101%, VSS 1.191% | VDD 0.937%, VSS 0.959% |
| power straps | M8 and M9 | M8 and M9 only | same | M8 and M9 only | M8 and M9 only |
| DRC, LVS, routing, grid | clean | clean | clean | clean | clean |
| metal revision's changes | fewest masks, never M8 or M9, no cell | M1, V1, M2, V2, M3, no cell | same | own base layers | own base layers |
| spare cells (own) | about 1% of cell area, every flop within 20 µm | 1,145 in 67 groups, 132.3 µm² (1.2%), 1,143 left | same | 1,043 in 61 groups, 120.5 µm² | 1,043 in 61 groups, 120.5 µm² |
| equivalence, crossings, structure | pass | pass | pass | pass | pass |
| mutants, all / control, main bench | ≥ 85% / ≥ 70% | 96.7% / 90% | same | same | same |
| coverage, lines / branches | ≥ 90% | 99.6% / 98.0% | same | same | same |
| cells synthesized | 60,000 planned, ≤ 1.5 times | 60,605 | same | 60,763 | 60,697 |
| die area | ≤ 28,200 µm² | 28,175 µm² | same | 24,198 µm² (goal ≤ 24,200) | 24,198 µm² |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | same | same | same |
| sort overhead | ≤ 2,048 cycles | 995 | same | same | same |
| key latency (own) | ≤ 6 cycles | 5 | 5 | 5 | 5 |
| scatter loop, setup at SS (own) | met at SS and FF | +115.7 ps | +39.7 ps | +117.9 ps | +103.9 ps |
| utilization, routed | 53% at floorplan | 54.3% | same | 63.8% | 62.5% |
| abstract (own, rebuilt) | release 1.1's | equal | equal | own outline | own outline |
| SLVT share (own) | ≤ 32% | 11.07% | same | 11.89% | 10.43% |
| clock-gated flip-flops (own) | ≥ 90% | 97.44% | same | 97.44% | 97.44% |
| scan shift, eight chains (own) | pass, base's order | pass | pass | pass | pass |
| encoder and tree inputs outside their passes (own) | no change | none | none | none | none |
| control outputs unknown after reset (own) | 0 | 0 | 0 | 0 | 0 |

The own power check simulates the routed netlist at TT without delays, so it
counts no glitches. runs/runs.csv lists every run and its record.

Closed in release 1.7: the three repairs, each with a bench test that failed
before (runs reset_core, reset_apb, fp_special); the register-file derivative's
power checks on its own limits; ten corrections to the documents; the release
sign-off of all six configurations, the derivatives' first (r69).

## Open

- Mutants 18 (u_scatter's index gate held open, power only), 95 (the results'
  load condition stuck at 1, no change of load since pass_done comes only in
  RUN) and 107 (the tree-too-deep flag; `make check-depth-limit` covers it)
  survive the main bench (run r69).
- The core's result registers have no reset, so they are unknown until the first
  pass ends; no port or register shows them before.
- The compact derivative misses its own u_tree bound, 0.067 of 0.060 mW
  (`make compact-checks` fails, run r68; a row in signoff/pending): 17 gates
  shared with u_scatter are charged to u_tree as the nearer flop.
- The register-file derivative's sort window draws 11.998 mW by the own check,
  at its bound with no margin, and its floorplan does not relieve the tree
  group's congestion (run r62).
- Neither derivative is signed off at 1.2 GHz; the compact derivative is laid out
  without run r61's two west-input settings.
- The derivatives' feed points lie 9.45 µm lower than the base's.
- Layout may not resize a scan flop; the ungated clock roots are not recovered.
- DRC windows drawn, all clean (run r69, with seeds): 134 of 308 on each
  full-size layout, 90 and 88 of 264 on the derivatives; the rest are not drawn.
- One metal-only revision fits build/eco; the patch finder maps only a register's
  next state. No check holds the spare flops' scan hops.
- SRAMs and register files have typical views only, so figures through them are
  estimates. The timing models leave out exceptions with -to or -through.
- After a core reset the driver's fence is required for fetch-and-add returns.
- The specification's P = 1 zero-store cycles of release 1.4.1 name no run
  ("run rNN"), and the documents keep earlier layouts' figures where they name
  their run (r46, r49, r58).

## Building and testing

The project needs the `signoff` command, which is its sign-off, and only
**SIGNOFF PASS** counts as signed off. It also needs the ASAP7 platform of
OpenROAD-flow-scripts and the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst).

`make` runs synthesis and layout of the base layers, the metal-only revision and
the compact derivatives, with the GDS and hand-off views of each, under build/
(48 minutes from empty for the four layouts in run r69). The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the model's tests of each revision and derivative, `signoff run
signoff/kookaburra.toml --only lock,design,bench,mutants,coverage` and the same for
signoff/kookaburra_eco.toml, the register files' collision test, the flow through placement with its floorplan check,
the equivalence of the placed netlist, the early sign-off, the release record's
faults and the README's size. It took 1,341 s at commit cb4cf05 (run r69). The derivatives'
layouts are not in CI. A release is built from a clean checkout and signed off by
`make signoff-release`.

| Command | Result |
|---|---|
| `make signoff-release` | every configuration in signoff/ with the release bars, recorded in build/signoff/release.txt |
| `make signoff`, `make signoff-1200mhz` | sign-off of the full-size base layers at 1.1 or 1.2 GHz |
| `make signoff-eco`, `make signoff-eco-1200mhz` | sign-off of the full-size block (the metal revision) |
| `make signoff-compact`, `make signoff-compact-rf` | sign-off of the compact or register-file derivative |
| `make compact-layout`, `make -k compact-checks`, `make -k compact-checks-faults` | the compact derivative's layout, own checks and faults (`compact-rf-` for the register files) |
| `make compact-groute COMPACT_VARIANT=compact_a` | a floorplan trial to global route (flow/compact_a.tcl) |
| `make -k checks`, `make -k checks-faults`, each with `eco-` | own checks, and each failing on a bad input, at 909 ps or with `GRADE=1200mhz` |
| `make eco-patch`, `eco-proof`, `eco-layout`, `eco-layers` | the revision's patch, proof, layout and changed masks |
| `make power-breakdown`, `make cell-kinds` | power by unit, tree level and gate, and cells by kind |
| `make views-commit`, `eco-views-commit`, `compact-views-commit` | committed views renewed |
| `make drc-seeds`, `eco-drc-seeds`, `compact-drc-seeds`, `drc-windows` | DRC on other draws, and windows reached (`DRC_REVISION=eco` or `compact`) |
