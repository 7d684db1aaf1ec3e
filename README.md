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
14.9% smaller, signed off at 889 ps.

![ame_top after routing](doc/images/ame_top_small.png)

The picture shows the routed `ame_top` of run 040. The nine SRAM macros
stand in one row along the south edge under the logic band. Fill and
descriptor pins are on the west edge, result pins on the east edge, and
APB, clocks and test on the north edge.

## Targets and results

Release 1.6 is the design at commit 61d9bfc. The figures come from run 040,
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit bf05284
with an empty build folder, with the own checks and the power check on the
same build. Run 042 passed all three configurations with the release bars
(`runs/`). Release 1.5 stays buildable from commit 1d00a38.

| Target | Limit | ame_top, 889 ps | ame_top_g125, 800 ps | ame_top_compact, 889 ps |
|---|---|---|---|---|
| Setup at SS, 5% OCV | +20 ps or better | +120.7 ps | +31.7 ps | +33.4 ps |
| Hold at FF | +10 ps or better | +13.7 ps | +13.7 ps | +14.0 ps |
| Scan shift at 100 MHz | met | +300 ps at SS | +211 ps at SS | +282 ps at SS |
| Port register skew, SS | 5% of the period | 10.4 ps | 10.4 ps | 18.6 ps |
| Cycles, 32x32 bi CU, three iterations | at most 4,626 | 4,586 | 4,586 | 4,586 |
| Cells, synthesized and final | at most 100,000 | 40,836, 48,058 | 40,836, 48,058 | 40,836, 47,206 |
| SLVT share | at most 28% | 3.71% | 3.71% | 0.91% |
| Outline | 1.6:1 at 53% (compact: at most 30,500 um²) | 238.842 x 149.310 um | the same | 220.482 x 137.700 um |
| Overflow, router violations, DRC | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Static IR drop | at most 2% | 0.65% | 0.70% | 0.72% |
| Idle power, of full load (release 5%) | at most 15% | 3.5% | 3.4% | 3.2% |
| Partial-load power, of full load | at most 50% | 19.3% | 19.2% | 19.8% |
| Flops behind clock gates | at least 90% | 98.6% | 98.6% | 98.6% |
| Idle block power (release) | at most 3.0 mW | 1.579 mW | 1.612 mW | 1.555 mW |
| Sustained block power (release) | at most 32.7 mW | 22.970 mW | 25.386 mW | 23.091 mW |
| Spare sites from a cluster centre | at most 15 um | 14.873 um | 14.873 um | 14.791 um |
| SRAM input hold cells (release 1.6) | a quarter of release 1.5's | 348 of 1,827 | the same layout | 334 of 2,937 |
| Sign-off | SIGNOFF PASS | PASS (runs 040, 042) | PASS (runs 040, 042) | PASS (runs 040, 042) |

Rows marked "release" are the project's own bars. Power is counted at TT
on the routed netlist with its parasitics. The macros have a typical view
only, so block power is an estimate.

Release 1.6 clocks the nine SRAM macros early through a clock trunk of its
own, so that the macros' 50 ps input hold is met by the clock and not by
hold cells. `make cell-growth` counts an SRAM input cell as any hold-repair
cell on a path to a macro input (specification, section 12.1).

| Figure | ame_top, 1.5 | ame_top, 1.6 | compact, 1.5 | compact, 1.6 |
|---|---|---|---|---|
| SRAM input hold cells | 1,827 | 348 | 2,937 | 334 |
| All hold-repair cells | 4,391 | 2,330 | 5,407 | 2,605 |
| Their area, leakage | 374.9 um², 6.17 uW | 196.2 um², 3.21 uW | 468.8 um², 4.31 uW | 216.4 um², 3.36 uW |
| Clock tree cells | 645 | 658 | 689 | 702 |
| Final cells | 49,798 | 48,058 | 49,957 | 47,206 |
| Cell area, leakage | 7,069.9 um², 110.8 uW | 6,919.9 um², 102.2 uW | 7,104.7 um², 81.5 uW | 6,858.2 um², 79.3 uW |
| Full-load power, 889 ps | 12.109 mW | 12.048 mW | 12.206 mW | 12.171 mW |
| Full-load power, 800 ps | 13.445 mW | 13.378 mW | - | - |

## Status and open items

Release 1.6 is signed off: SIGNOFF PASS with the release bars for all three
configurations, the own checks pass on both layouts, and the metal-only
change was rehearsed on the new `ame_top` at both grades (run 041).
`tb/pending` lists no open item. The main limits, with the rest in
`doc/release.rst`:

- The record macros keep about one hold cell on most inputs: their clock
  pins lie up to 300 um of wire from the core gate, and no clock comes
  early enough there.
- The design review's rule (case Y3) against moving a port register by
  more than 3 ps is not met. Taking release 1.5's gate wires off the tree
  moved port registers up to 25.8 ps towards the register mean, and port
  skew fell from 33.3 to 10.4 ps.
- The full-load power fell by only 0.061 mW at 889 ps on `ame_top`,
  because the trunk's clock power takes most of what the hold cells saved.
- The macros have a typical view only, so power and IR figures are
  estimates. The derivative has no metal-only rehearsal, the spare
  distance is 14.873 um against 15 um, and mutants 25 and 95 survive.

## Build and check

| Command | Result |
|---|---|
| `make synth` | the synthesized netlist, one for both layouts |
| `make final` | the routed `ame_top`, through `floorplan`, `place`, `cts`, `grt`, `route` and `eco` |
| `make final LAYOUT=ame_top_compact` | the routed compact layout |
| `make views` | the hand-off views, checked against the routed block |
| `make signoff` | both layouts, the sign-off of the three configurations, the own checks and the power checks |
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

