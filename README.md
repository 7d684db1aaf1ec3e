# Meaford-AME

Meaford-AME is the affine bi-prediction motion search block of an 8K VVC
encoder. It takes a coding unit's descriptor, two 96x64 reference windows and
the original block, refines the two 4-parameter affine control points of each
reference list over up to three Gauss-Newton iterations, and returns the best
control points with their SATD. The block is one flat ASAP7 level of about
50,000 standard cells and nine SRAM macros, and the encoder carries eight
instances. One synthesized netlist is delivered in two layouts. `ame_top` is
placed on the specification's outline and signed off at the slow corner in
two grades, 1.125 GHz (889 ps, the mission clock) and 1.25 GHz (800 ps, as
`ame_top_g125`). `ame_top_compact` is placed on an outline 14.9% smaller and
signed off at 889 ps only.

![ame_top after routing](doc/images/ame_top_small.png)

The picture shows the routed `ame_top` of run 033 with the signal wires of
each layer. The nine SRAM macros stand in one row along the south edge with
the logic band above them. Fill and descriptor pins are on the west edge,
result pins on the east edge, and APB, clocks and test on the north edge.
The compact layout's pictures are in the release notes.

## Targets and results

Release 1.5 is the design at commit 1d00a38; later commits change
documents and run records only. The figures come from run 033,
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit a0646e6
with an empty build folder, and the own checks and the power check on the
same build (`runs/033_signoff.rst`). Run 035 passed all three
configurations with the release bars on the same build
(`runs/035_release.rst`).

| Target | Limit | ame_top, 889 ps | ame_top_g125, 800 ps | ame_top_compact, 889 ps |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | +20 ps or better | +119.6 ps | +30.6 ps | +31.1 ps |
| Hold at FF | +10 ps or better | +13.8 ps | +13.8 ps | +14.0 ps |
| Scan shift at 100 MHz | met | +288 ps at SS | +199 ps at SS | +328 ps at SS |
| Port register skew, SS | 5% of the period (44 ps at 889 ps, 40 ps at 800 ps) | 33.3 ps | 33.3 ps | 22.5 ps |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | 4,586 | 4,586 | 4,586 |
| Cells | at most 100,000 | 40,836 synthesized, 49,798 final | 40,836 synthesized, 49,798 final | 40,836 synthesized, 49,957 final |
| SLVT share of cells | at most 28% | 4.51% | 4.51% | 1.10% |
| Die outline and area | 1.6:1 at 53% starting utilization, fixed at RTL freeze (compact: at most 30,500 um²) | 238.842 x 149.310 um, 35,661 um² (specification's outline) | 238.842 x 149.310 um, 35,661 um² | 220.482 x 137.700 um, 30,360 um² |
| Global route | no overflow | 0 | 0 | 0 |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 |
| Static IR drop, worst rail | at most 2% | 0.65% | 0.71% | 0.89% |
| Idle standard-cell power, of full load | at most 15% (release: 5%) | 3.5% (0.425 of 12.109 mW) | 3.4% (0.457 of 13.445 mW) | 3.2% (0.394 of 12.206 mW) |
| Partial-load standard-cell power, of full load | at most 50% | 18.7% | 18.6% | 19.3% |
| Flops behind clock gates | at least 90% | 98.6% | 98.6% | 98.6% |
| Idle block power, macros included (release) | at most 3.0 mW | 1.585 mW (estimate) | 1.617 mW (estimate) | 1.554 mW (estimate) |
| Sustained block power, macros included (release) | at most 32.7 mW | 23.031 mW (estimate) | 25.453 mW (estimate) | 23.125 mW (estimate) |
| Spare clusters (release 1.2) | every site within 15 um of a cluster centre | 14.873 um | 14.873 um | 14.791 um |
| Hold-repair cells (release 1.5) | at most half of release 1.4's count, area and leakage | 4,391, 374.9 um², 6.17 uW | the same layout | 5,407, 468.8 um², 4.31 uW |
| Sign-off verdict | SIGNOFF PASS | PASS (run 033), PASS with the release bars (run 035) | PASS (run 033), PASS with the release bars (run 035) | PASS (run 033), PASS with the release bars (run 035) |

Rows marked "release" are the project's own release bars, which hold beside
the specification's limits in every configuration. Power is counted at the
typical corner on the routed netlist with its parasitics, from the
testbench's sustained, idle and partial-load runs at each configuration's
period (`views/power/`).

Release 1.5 is an area and power recovery: both layouts lost more than half
of their hold-repair cells, counted by stage and cause with their area and
leakage by `make cell-growth` on release 1.4's layouts (run 028) and on
release 1.5's (run 033).

| Figure | ame_top, 1.4 | ame_top, 1.5 | ame_top_compact, 1.4 | ame_top_compact, 1.5 |
|---|---|---|---|---|
| Hold-repair cells (target at most half) | 10,036 | 4,391 | 11,855 | 5,407 |
| Their area | 823.4 um² | 374.9 um² | 1,007.1 um² | 468.8 um² |
| Their leakage | 16.69 uW | 6.17 uW | 20.85 uW | 4.31 uW |
| Final cells | 55,478 | 49,798 | 56,347 | 49,957 |
| Standard-cell area | 7,523.4 um² | 7,069.9 um² | 7,624.5 um² | 7,104.7 um² |
| Standard-cell leakage | 119.8 uW | 110.8 uW | 96.1 uW | 81.5 uW |
| Full-load standard-cell power, 889 ps | 12.543 mW | 12.109 mW | 12.813 mW | 12.206 mW |
| Full-load standard-cell power, 800 ps | 13.928 mW | 13.445 mW | - | - |

Leakage here is the Liberty's state-independent figure at TT; full-load
power is the power check's standard-cell figure at the period given.

## Status and open items

Release 1.5 is signed off: SIGNOFF PASS with the release bars for
`ame_top`, `ame_top_g125` and `ame_top_compact`, the own checks pass on
both layouts, and the metal-only change was rehearsed again on the new
`ame_top` at both grades (run 034). The release notes (`doc/release.rst`)
give each release's changes, sign-off runs and known limits, and
`tb/pending` lists the open items, none at present. Release 1.4 still
builds from commit 5d3e83d. The main limits are these:

- The SRAM macros have a typical view only, so every timing, power and IR
  figure that rests on them is an estimate. Glitch power is not counted.
- The hold cells into SRAM inputs rose from 962 to 1,220 on `ame_top` and
  from 1,259 to 2,699 on `ame_top_compact`, against the plan's rule that
  they do not grow. The kit's hold cells serve one input each, where
  release 1.4's buffer chains served the shared write data of two record
  macros (run 032).
- The hold repairs use the kit's hold cells (HB4xp67, and HB3xp67 on the
  compact layout), whose drive is weak at SS; on `ame_top` at 800 ps the
  nearest to a critical path keeps +30.1 ps of setup (release notes,
  section 1.2).
- Hold at FF on `ame_top` fell from +15.5 to +13.8 ps, because its worst
  ends are now scan links at their own margin. The largest distance from a
  site to a spare cluster is 14.873 um against 15 um, and the port register
  skew 33.3 ps against the 40 ps of the 800 ps grade.
- The clock-tree step that moves late gates and leaves up the tree stays
  on the compact layout only; on `ame_top` it added hold cells and broke a
  port register's skew (run 031).
- No metal-only change was rehearsed on the compact layout, and it has no
  metal-only sign-off configuration.
- The ECO stage of `ame_top` still adds 973 hold cells at 800 ps, and its
  own extraction reads the worst port path 4.6 to 6.8 ps better than the
  sign-off does.
- The project's equivalence proof of a metal-only change ends undecided with
  the release synthesis's hints, so the sign-off's own checks judge a changed
  block. The kit has no antenna rules, so the metal-only stage's antenna
  comparison is seen failing only on planted rules.
- Mutants 25 and 95 survive every bench, and mutant 15 is caught only by the
  sleep and wake testbench, which does not count at a release. The
  sign-off's rtl check rests about 354 of 21,336 compare points on random
  cycles.
- The descriptor slot (99 flops) stays clocked at idle (design review,
  case T4).

## Build and check

The main targets are listed below. Each layout stage reruns only when the
content of its inputs changes, and a layout builds in `build/LAYOUT`.

| Command | Result |
|---|---|
| `make synth` | the synthesized netlist, built once at 800 ps for both layouts |
| `make final` | the routed `ame_top` layout, through `make floorplan`, `place`, `cts`, `grt`, `route` and `eco` |
| `make final LAYOUT=ame_top_compact` | the routed compact layout from the same netlist |
| `make views` | the hand-off views of the routed block, checked against it (integration notes, section 8), with `LAYOUT=ame_top_compact` those of the compact layout |
| `make signoff` | both layouts rebuilt, the sign-off of `ame_top`, `ame_top_g125` and `ame_top_compact`, then the project's own checks and the power check of each configuration |
| `make ci` | the CI checks, which `.ci/run` runs after installing their packages |

Give `make signoff` the option `SIGNOFF_ARGS=--record` to write the runs'
figures to `runs/signoff.csv`. Further targets read out the timing
(`make timing-readout`, `make path-families`, `make sram-clocks`), count
the cells that the layout added by kind, stage and cause
(`make cell-growth`), read out the hold paths by cause at the flow's
stages (`make hold-paths`), check the
spare clusters (`make check-spares`), draw the pictures (`make readme-image`,
`make congestion-map`, `make spare-image`) and run the ECO stage on a
planted miss (`make eco-plant`). A metal-only change is built with
`make eco-metal ECO_NAME=NAME` and checked with
`make eco-metal-own-checks ECO_NAME=NAME ECO_REVISION=0xNN` (integration
notes, section 9).

The build needs make, Python 3 with numpy and pytest, the synthesis, layout,
simulation and equivalence tools with OpenROAD-flow-scripts, and the
installed sign-off command `signoff`. Only the sign-off command's verdict
SIGNOFF PASS counts as signed off. `tools/README.rst` gives the tool
versions and the step that each tool runs.
