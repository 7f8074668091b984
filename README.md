# Kookaburra-BVH

Kookaburra-BVH is the BVH build unit in each of a GPU's eight memory partitions.
It encodes primitive centroids to Morton codes, sorts them by radix through memory
with fetch-and-add histograms, and builds the bounding-volume hierarchy over the
sorted keys. The block is an ASAP7 macro with seven SRAMs, an APB register port on
its own clock and spare cells for metal-only revisions. One layout serves two
speed grades, 1.1 GHz (909 ps) and 1.2 GHz (833 ps), and compact derivatives fit a
lower slot of 210.384 × 115.020 µm.

![routed layout](runs/routed.png)

The picture shows release 1.4's routed base layers from run r49 (commit 051fe4a),
over which release 1.4.1 changes only wires on M1 to M3. The compact derivative's
layout is in [runs/compact_routed.png](runs/compact_routed.png) (run r58), and
the register-file derivative's in [runs/compact_rf_routed.png](runs/compact_rf_routed.png)
(run r63, commit 5d45ee2). The
design is described in the [Kookaburra-BVH specification](doc/plan.rst), the
[Kookaburra-BVH interface specification](doc/interface.rst), the
[Kookaburra-BVH integration notes](doc/integration.rst) and the
[Kookaburra-BVH design review](doc/design_review.rst), and each release in
[Kookaburra-BVH releases](doc/releases.rst).

## Status

The current releases are release 1.4.1, the full-size block at both grades
(commit a4eea5a, run r52, ID 0x4B42_0002), and release 1.5, the compact derivative
at 1.1 GHz (commit 85f8946, run r59, ID 0x4B42_0101), each **SIGNOFF PASS** with
the release bars from a clean checkout. Release 1.6, the compact derivative with
two-port register files as the four child memories (ID 0x4B42_0201), is **not
signed off**: at commit 5d45ee2 its sign-off ends SIGNOFF OPEN (run r63), 26
checks passed, and power, ir and the power goal stand in signoff/pending because
the locked limits give the memories' power to fakeram7_128x64, which it does not
have. Its own checks pass. The release run r64 (clean checkout of 5d45ee2, then
4ebc857, `make signoff-release`) passed the five other configurations again and
failed release 1.6 on exactly those three items.

## Targets and results

The table holds the current releases and release 1.6. Release 1.4.1's figures
come from run r52 at commit a4eea5a, release 1.5's from run r59 at commit 85f8946
and release 1.6's from run r63 at commit 5d45ee2 (the same layout as release run
r64's), unless a cell names another run
(r49 and r50 are release 1.4's base layers at commit 051fe4a).
Rows marked (own) are measured by the project's own checks. The locked limits
bound the clock at 909 ps, so the 1.2 GHz configurations hold their period to
833 ps by goals.

| Target | Limit | 1.4.1, 1.1 GHz | 1.4.1, 1.2 GHz | 1.5, 1.1 GHz | 1.6, 1.1 GHz |
|---|---|---|---|---|---|
| standard-cell power, sort window at TT (own) | ≤ 11.998 mW; ≤ 13.09 mW at 1.2 GHz | 11.298 mW | 12.298 mW | 11.698 mW | 11.798 mW |
| idle power / sort power (own) | ≤ 15% | 5.47% | 5.27% | 6.31% | 5.58% |
| quarter-load power / sort power (own) | ≤ 40% | 38.75% | 38.69% | 38.62% | 38.46% |
| u_encode, u_tree in the sort window (own) | ≤ 0.060 mW each | 0.055, 0.058 mW | 0.058, 0.061 mW (own bound 0.065, scaled by frequency) | 0.056, 0.035 mW | 0.058, 0.037 mW |
| power, sort window at TT | ≤ 33.06 mW; ≤ 36.07 mW (goals) | 29.48 mW | 30.46 mW | 29.90 mW | open; 29.91 mW by probe (r64) |
| hold-repair cells, every stage | ≤ 3,500 | 1,302 (r49) | same | 1,670 (r57, same DEF) | 1,503 |
| setup / hold, both modes, SS to FF | 909 ps; 833 ps | +108.7 / +7.8 ps | +32.7 / +7.8 ps | +89.4 / +6.8 ps | +99.7 / +5.6 ps |
| static drop per rail | ≤ 3% | VDD 1.087%, VSS 1.158% | VDD 1.092%, VSS 1.162% | VDD 1.104%, VSS 1.194% | open; VDD 1.11%, VSS 0.96% by probe (r64) |
| power straps | M8 and M9 | M8 and M9 only | same | M8 and M9 only | M8 and M9 only |
| DRC, LVS, routing, grid | clean | clean | clean | clean | clean |
| release 1.4.1's changes | fewest masks, never M8 or M9, no cell | M1, V1, M2, V2, M3, no cell | same | new base layers | new base layers |
| spare cells (own) | about 1% of cell area, every flop within 20 µm | 1,179 in 69 groups, 136.2 µm² (1.3%, r49), 1,177 left | same | 975 in 57 groups, 112.7 µm² (r58, same DEF) | 1,043 in 61 groups, 120.5 µm² |
| equivalence, crossings, structure | pass | pass | pass | pass | pass |
| mutants, all / control, main bench | ≥ 85% / ≥ 70% | 96.7% / 95% | same | 96.7% / 95% | 96.7% / 95% |
| coverage, lines / branches | ≥ 90% | 99.6% / 97.9% | same | 99.6% / 97.9% | 99.6% / 97.9% |
| cells synthesized | 60,000 planned, ≤ 1.5 times | 60,554 (r50) | same | 60,426 | 60,571 |
| die area | ≤ 28,200 µm² | 28,175 µm² | same | 24,198 µm² (goal ≤ 24,200) | 24,198 µm² |
| sort rate, marginal | ≤ 2.5 cycles/key | 2.4995 | 2.4995 | 2.4995 | 2.4995 |
| sort overhead | ≤ 2,048 cycles | 995 | 995 | 995 | 995 |
| key latency (own) | ≤ 6 cycles | 5 | 5 | 5 | 5 |
| scatter loop, setup at SS (own) | met at SS and FF | +126.0 ps | +50.0 ps | +107.8 ps | +115.0 ps |
| utilization, routed | 53% at floorplan | 54.0% (r50) | same | 63.8% (62.4% at floorplan) | 62.5% (60.9%) |
| abstract (own, rebuilt) | release 1.1's | equal | equal | own outline | own outline |
| SLVT share (own) | ≤ 32% | 10.65% | same | 11.82% | 13.15% |
| clock-gated flip-flops (own) | ≥ 90% | 97.44% | same | 97.43% | 97.44% |
| scan shift, eight chains (own) | pass, base's order | pass | pass | pass | pass |
| encoder and tree inputs outside their passes (own) | no change | none | none | none | none |
| control outputs unknown after reset (own) | 0 | 0 | 0 | 0 | 0 |

The own power check simulates the routed netlist at TT without delays, so it
counts no glitches. runs/runs.csv lists every run and its record.

Closed in release 1.6: the register-file derivative laid out and checked at
1.1 GHz (runs r62 to r64), the release run of every configuration (r64), the west
inputs' hold cells traced (r61) and the README's size.

## Open

- Release 1.6's power, drop and power goal cannot run on its configuration: the
  locked limits name fakeram7_128x64 in power.macro_mw, and an included file
  cannot be overridden. `make compact-rf-power-probe` runs sign-off's two checks
  on a copy that names the register file; no configuration signs release 1.6 off.
- Release 1.6 does not relieve the tree group's congestion: every register-file
  floorplan left more edges over global route's adjusted capacity than release
  1.5's 1,410 (5,865 at r63, all with free tracks), though each routed clean (run
  r62). Its u_encode figure (0.058 of 0.060 mW) moves with placement (run r65).
- Neither derivative is signed off at 1.2 GHz. Probes at 833 ps closed: release
  1.5 setup +13.4 ps (r58), release 1.6 +23.7 ps, 30.93 mW (r63).
- Release 1.5 keeps its layout without run r61's two west-input settings.
- The derivatives' feed points lie 9.45 µm lower than the base's.
- Layout may not resize a scan flop; the ungated clock roots are not recovered.
- Mutants 18 and 106 survive the main bench (`make check-depth-limit` covers 106).
- Sign-off's DRC has not drawn 105 of release 1.4.1's 308 windows, 153 of
  release 1.5's 264 nor 151 of release 1.6's 264 (run r64).
- One metal-only revision fits build/eco; the patch finder maps only a register's
  next state. No check holds the spare flops' scan hops.
- SRAMs and register files have typical views only, so figures through them are
  estimates. The timing models leave out exceptions with -to or -through.
- After a core reset the driver's fence is required for fetch-and-add returns.

## Building and testing

The project needs the `signoff` command, which is its sign-off, and only
**SIGNOFF PASS** counts as signed off. It also needs the ASAP7 platform of
OpenROAD-flow-scripts and the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst).

`make` runs synthesis and layout of the base layers, the metal-only revision and
the compact derivatives, with the GDS and hand-off views of each, under build/
(27 minutes from empty for the four layouts in run r64). The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the model's tests of each revision and derivative, `signoff run
signoff/kookaburra.toml --only lock,design,bench,mutants,coverage` and the same for
signoff/kookaburra_eco.toml, the register files' collision test, the flow through placement with its floorplan check,
the equivalence of the placed netlist, the early sign-off, the release record's
faults and the README's size. It took 859 s at commit ef1519d. The derivatives'
layouts are not in CI. A release is built from a clean checkout and signed off by
`make signoff-release`.

| Command | Result |
|---|---|
| `make signoff-release` | every configuration in signoff/ with the release bars, recorded in build/signoff/release.txt |
| `make signoff`, `make signoff-1200mhz` | sign-off of release 1.4's base layers at 1.1 or 1.2 GHz |
| `make signoff-eco`, `make signoff-eco-1200mhz` | sign-off of release 1.4.1 |
| `make signoff-compact`, `make signoff-compact-rf` | sign-off of release 1.5 or 1.6 |
| `make compact-layout`, `make -k compact-checks`, `make -k compact-checks-faults` | release 1.5's layout, own checks and faults (`compact-rf-` for 1.6) |
| `make compact-groute COMPACT_VARIANT=compact_a` | a floorplan trial to global route (flow/compact_a.tcl) |
| `make -k checks`, `make -k checks-faults`, each with `eco-` | own checks, and each failing on a bad input, at 909 ps or with `GRADE=1200mhz` |
| `make eco-patch`, `eco-proof`, `eco-layout`, `eco-layers` | the revision's patch, proof, layout and changed masks |
| `make power-breakdown`, `make cell-kinds` | power by unit, tree level and gate, and cells by kind |
| `make views-commit`, `eco-views-commit`, `compact-views-commit` | committed views renewed |
| `make drc-seeds`, `eco-drc-seeds`, `compact-drc-seeds`, `drc-windows` | DRC on other draws, and windows reached (`DRC_REVISION=eco` or `compact`) |
