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

The picture shows the routed `ame_top` of run 048. The nine SRAM macros
stand in one row along the south edge under the logic band. Fill and
descriptor pins are on the west edge, result pins on the east edge, and
APB, clocks and test on the north edge.

## Targets and results

Release 1.8 is the design at commit e604135. It repairs three faults of
the RTL (the counts after a short core reset, the bi-mode update and the
rounding of subblock vectors) and lays out and signs off all four
configurations again. The figures come from run 048, `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 16e3e9e with an empty
build folder, with the own checks and the power checks on the same build.
Run 049 passed all four configurations with the release bars on that build
at commit e604135, and CI passed on that commit (`runs/`). Later commits
change the run records, README and release notes only. Release 1.7 stays
buildable from commit 1ae1313.

| Target | Limit | ame_top | ame_top_g125 | ame_top_compact | ame_top_wide |
|---|---|---|---|---|---|
| Period | - | 889 ps | 800 ps | 889 ps | 889 ps |
| Setup at SS, 5% OCV | +20 ps or better | +121.1 ps | +32.1 ps | +33.6 ps | +34.6 ps |
| Hold at FF | +10 ps or better | +13.7 ps | +13.7 ps | +14.1 ps | +13.7 ps |
| Scan shift at 100 MHz | met | +225 ps | +136 ps | +189 ps | +211 ps |
| Port register skew, SS | 5% of the period | 10.0 ps | 10.0 ps | 19.3 ps | 19.7 ps |
| Cycles, 32x32 bi CU | at most 4,626 | 4,586 | 4,586 | 4,586 | 4,586 |
| Cells, synthesized and final | at most 100,000 | 40,373, 47,814 | the same | 40,373, 46,639 | 40,664, 47,780 |
| SLVT share | at most 28% | 4.00% | 4.00% | 1.49% | 2.10% |
| Overflow, router violations, DRC | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Static IR drop | at most 2% | 0.91% | 1.00% | 0.98% | 1.05% |
| Idle power, of full load (release 5%) | at most 15% | 3.7% | 3.6% | 3.5% | 3.3% |
| Partial-load power, of full load | at most 50% | 19.6% | 19.6% | 19.9% | 21.1% |
| Flops behind clock gates | at least 90% | 98.6% | 98.6% | 98.6% | 98.6% |
| Idle block power (release) | at most 3.0 mW | 1.607 mW | 1.643 mW | 1.578 mW | 1.305 mW |
| Sustained block power (release) | at most 32.7 mW | 22.907 mW | 25.317 mW | 22.863 mW | 20.861 mW |
| Spare sites from a cluster centre | at most 15 um | 14.873 um | 14.873 um | 14.791 um | 14.731 um |
| Sign-off, runs 048 and 049 | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Rows marked "release" are the project's own bars. Power is counted at TT
on the routed netlist with its parasitics. The macros have a typical view
only, so block power is an estimate. The compact outline is 220.482 x
137.700 um; the others keep the specification's 238.842 x 149.310 um.

The derivative against `ame_top` in the same run (specification, section
13.8):

| Figure | ame_top | ame_top_wide | Target |
|---|---|---|---|
| SRAM macros, macro clock gates | 9, 9 | 7, 7 | - |
| SRAM input hold cells | 113 | 219 | at most 348 |
| Standard-cell area | 6,880.4 um² | 6,870.8 um² (0.14% lower) | at most 1% above |
| Full-load standard-cell power | 11.982 mW | 12.067 mW (0.71% higher) | at most 1% above |
| Idle block power (estimate) | 1.607 mW | 1.305 mW (0.302 lower) | at least 0.193 mW lower |
| Sustained block power (estimate) | 22.907 mW | 20.861 mW (2.046 lower) | at least 1.590 mW lower |

## Status and open items

Release 1.8 is signed off: SIGNOFF PASS with the release bars for all four
configurations (runs 048, 049), and the own checks and power checks pass
on all three layouts. `tb/pending` lists no open item. Run 048's `make
signoff` ended on the derivative check, which held the derivative's SRAM
input hold cells to `ame_top`'s 113 instead of the specification's 348.
After commit 4719254 aligned the check with the specification, it passed
on the same build. The main limits, with the rest in `doc/release.rst`:

- `ame_top` now has fewer SRAM input hold cells (113) than the derivative
  (219), which meets its limit of 348 but no longer gains on this figure.
- The view check waives up to 12 ps of pessimism on the APB setup arcs of
  `ame_top` and `ame_top_compact`, whose timing models stand up to 10.6 ps
  above the routed block; OpenROAD's model of the same layout agrees to
  0.33 ps.
- The status wait after a core reset is sized for `pclk` at 100 MHz.
- The record macros of the derivative keep about one hold cell on part of
  their inputs, and side B's write data crosses `u_rec_a` on M6.
- The macros have a typical, abstract view only, so power and IR figures
  and the derivative's power gains are estimates.
- The metal-only rehearsal in `eco/rehearsal` (`tools/eco_metal.mk`)
  changes the `ame_top` layout of release 1.7 and runs at commit 1ae1313,
  outside `make signoff` and CI; release 1.8 has none.
- The spare distance is 14.873 um against 15 um on `ame_top`, mutants 25
  and 94 survive, and the plan's 3 ps rule for port registers (case Y3)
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
