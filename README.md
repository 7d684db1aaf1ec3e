# Meaford-AME

Meaford-AME is the affine bi-prediction motion search block of an 8K VVC
encoder. It takes a coding unit's descriptor, two 96x64 reference windows and
the original block, refines the two 4-parameter affine control points of each
reference list over up to three Gauss-Newton iterations, and returns the best
control points with their SATD. The block is one flat ASAP7 level of about
50,000 standard cells and nine SRAM macros, and the encoder carries eight
instances. One synthesized netlist is delivered in two layouts: `ame_top` on
the specification's outline, signed off at 1.125 GHz (889 ps) and at
1.25 GHz (800 ps, as `ame_top_g125`), and `ame_top_compact` on an outline
14.9% smaller, signed off at 889 ps. A second product, `ame_top_wide`, holds
each record side in one 256x256 macro, seven macros in all, on `ame_top`'s
outline and pins at 889 ps.

![ame_top after routing](doc/images/ame_top_small.png)

The picture shows the routed `ame_top` of run 040. The nine SRAM macros
stand in one row along the south edge under the logic band. Fill and
descriptor pins are on the west edge, result pins on the east edge, and
APB, clocks and test on the north edge.

## Targets and results

Release 1.7 is the design at commit 1ae1313. It adds `ame_top_wide` and
leaves the other three configurations as release 1.6 built them. The
figures come from run 045, `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit c2b3456 with an empty build folder, with the own checks
and the power checks on the same build. Run 046 passed all four
configurations with the release bars on commit 1ae1313 (`runs/`). Release
1.6 stays buildable from commit 61d9bfc.

| Target | Limit | ame_top | ame_top_g125 | ame_top_compact | ame_top_wide |
|---|---|---|---|---|---|
| Period | - | 889 ps | 800 ps | 889 ps | 889 ps |
| Setup at SS, 5% OCV | +20 ps or better | +120.7 ps | +31.7 ps | +33.4 ps | +32.4 ps |
| Hold at FF | +10 ps or better | +13.7 ps | +13.7 ps | +14.0 ps | +14.2 ps |
| Scan shift at 100 MHz | met | +300 ps | +211 ps | +282 ps | +206 ps |
| Port register skew, SS | 5% of the period | 10.4 ps | 10.4 ps | 18.6 ps | 7.2 ps |
| Cycles, 32x32 bi CU | at most 4,626 | 4,586 | 4,586 | 4,586 | 4,586 |
| Cells, synthesized and final | at most 100,000 | 40,836, 48,058 | the same | 40,836, 47,206 | 40,833, 47,439 |
| SLVT share | at most 28% | 3.71% | 3.71% | 0.91% | 2.29% |
| Overflow, router violations, DRC | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Static IR drop | at most 2% | 0.65% | 0.70% | 0.72% | 1.00% |
| Idle power, of full load (release 5%) | at most 15% | 3.5% | 3.4% | 3.2% | 3.4% |
| Partial-load power, of full load | at most 50% | 19.3% | 19.2% | 19.8% | 19.1% |
| Flops behind clock gates | at least 90% | 98.6% | 98.6% | 98.6% | 98.6% |
| Idle block power (release) | at most 3.0 mW | 1.579 mW | 1.612 mW | 1.555 mW | 1.298 mW |
| Sustained block power (release) | at most 32.7 mW | 22.970 mW | 25.386 mW | 23.091 mW | 20.526 mW |
| Spare sites from a cluster centre | at most 15 um | 14.873 um | 14.873 um | 14.791 um | 14.731 um |
| Sign-off, runs 045 and 046 | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Rows marked "release" are the project's own bars. Power is counted at TT
on the routed netlist with its parasitics. The macros have a typical view
only, so block power is an estimate. The compact outline is 220.482 x
137.700 um; the others keep the specification's 238.842 x 149.310 um.

The derivative's gains against `ame_top` in the same run (specification,
section 13.8):

| Figure | ame_top | ame_top_wide | Target |
|---|---|---|---|
| SRAM macros, macro clock gates | 9, 9 | 7, 7 | - |
| SRAM input hold cells | 348 | 222 | at most 348 |
| Standard-cell area | 6,919.9 um² | 6,839.9 um² (1.2% lower) | at most 1% above |
| Full-load standard-cell power | 12.048 mW | 11.736 mW (2.6% lower) | at most 1% above |
| Idle block power (estimate) | 1.579 mW | 1.298 mW (0.281 lower) | at least 0.193 mW lower |
| Sustained block power (estimate) | 22.970 mW | 20.526 mW (2.444 lower) | at least 1.590 mW lower |

## Status and open items

Release 1.7 is signed off: SIGNOFF PASS with the release bars for all four
configurations (runs 045, 046), and the own checks and power checks pass
on all three layouts. `tb/pending` lists no open item. The main limits,
with the rest in `doc/release.rst`:

- The record macros keep about one hold cell on a part of their inputs,
  because their clock pins lie farthest from the core gate.
- Side B's write data crosses `u_rec_a` on M6 in the derivative, which
  loads M6 over that macro to 38% at global route.
- The macros have a typical, abstract view only, so power and IR figures
  and the derivative's power gains are estimates.
- No metal-only change is rehearsed on `ame_top_compact` or
  `ame_top_wide`.
- The spare distance is 14.873 um against 15 um on `ame_top`, mutants 25
  and 95 survive, and the plan's 3 ps rule for port registers (case Y3)
  is not met.

## Build and check

| Command | Result |
|---|---|
| `make synth` | the synthesized netlist of `ame_top`, one for two layouts |
| `make final` | the routed `ame_top`, through `floorplan`, `place`, `cts`, `grt`, `route` and `eco` |
| `make final LAYOUT=ame_top_compact` | the routed compact layout |
| `make final LAYOUT=ame_top_wide` | the derivative, from its own synthesis |
| `make views` | the hand-off views, checked against the routed block |
| `make signoff` | all three layouts, the sign-off of the four configurations, the own checks and the power checks |
| `make ci` | the CI checks, which `.ci/run` runs after installing their packages |

A stage reruns only when the content of its inputs changes. Read-outs:
`make timing-readout`, `sram-paths`, `tree-paths`, `hold-paths`,
`cell-growth` and `path-families`. A metal-only change is built with
`make eco-metal ECO_NAME=NAME` (integration notes, section 9). The build
needs make, Python 3 with numpy and pytest, the synthesis, layout,
simulation and equivalence tools with OpenROAD-flow-scripts, and the
installed sign-off command `signoff`, whose verdict SIGNOFF PASS alone
counts as signed off. `tools/README.rst` gives the tool versions and the
step that each tool runs.
