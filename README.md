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

The picture shows the routed `ame_top` of run 020, whose final DEF run 026
rebuilt, with the signal wires of each layer.
The nine SRAM macros stand in one row along the south edge with the logic
band above them. Fill and descriptor pins are on the west edge, result pins
on the east edge, and APB, clocks and test on the north edge. The compact
layout's pictures are in the release notes.

## Targets and results

Release 1.4 is the design at commit 5d3e83d. The figures come from run
026, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
92705b2 with an empty build folder, and the own checks and the power check
on the same build (`runs/026_signoff.rst`). The `ame_top` layout is release
1.3's, rebuilt to run 020's final DEF, so its figures equal release 1.3's
in every row. Run 027 passed all three configurations with the release
bars on the same build (`runs/027_release.rst`).

| Target | Limit | ame_top, 889 ps | ame_top_g125, 800 ps | ame_top_compact, 889 ps |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | +20 ps or better | +118.6 ps | +29.6 ps | +34.1 ps |
| Hold at FF | +10 ps or better | +15.5 ps | +15.5 ps | +10.5 ps |
| Scan shift at 100 MHz | met | +238 ps at SS | +149 ps at SS | +328 ps at SS |
| Port register skew, SS | 5% of the period (44 ps at 889 ps, 40 ps at 800 ps) | 34.0 ps | 34.0 ps | 22.1 ps |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | 4,586 | 4,586 | 4,586 |
| Cells | at most 100,000 | 40,836 synthesized, 55,478 final | 40,836 synthesized, 55,478 final | 40,836 synthesized, 56,347 final |
| SLVT share of cells | at most 28% | 3.92% | 3.92% | 0.90% |
| Die outline and area | 1.6:1 at 53% starting utilization, fixed at RTL freeze (compact: at most 30,500 um²) | 238.842 x 149.310 um, 35,661 um² (specification's outline) | 238.842 x 149.310 um, 35,661 um² | 220.482 x 137.700 um, 30,360 um² |
| Global route | no overflow | 0 | 0 | 0 |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 |
| Static IR drop, worst rail | at most 2% | 0.66% | 0.72% | 0.85% |
| Idle standard-cell power, of full load | at most 15% (release: 5%) | 3.5% (0.434 of 12.543 mW) | 3.3% (0.466 of 13.928 mW) | 3.2% (0.408 of 12.813 mW) |
| Partial-load standard-cell power, of full load | at most 50% | 18.3% | 18.2% | 18.9% |
| Flops behind clock gates | at least 90% | 98.6% | 98.6% | 98.6% |
| Idle block power, macros included (release) | at most 3.0 mW | 1.594 mW (estimate) | 1.626 mW (estimate) | 1.568 mW (estimate) |
| Sustained block power, macros included (release) | at most 32.7 mW | 23.464 mW (estimate) | 25.934 mW (estimate) | 23.733 mW (estimate) |
| Spare clusters (release 1.2) | every site within 15 um of a cluster centre | 14.873 um | 14.873 um | 14.791 um |
| Sign-off verdict | SIGNOFF PASS | PASS (run 026), PASS with the release bars (run 027) | PASS (run 026), PASS with the release bars (run 027) | PASS (run 026), PASS with the release bars (run 027) |

Rows marked "release" are the project's own release bars, which hold beside
the specification's limits in every configuration. Power is counted at the
typical corner on the routed netlist with its parasitics, from the
testbench's sustained, idle and partial-load runs at each configuration's
period (`views/power/`).

## Status and open items

Release 1.4 is signed off: SIGNOFF PASS with the release bars for
`ame_top`, `ame_top_g125` and `ame_top_compact`, and the own checks pass on
both layouts. The release notes (`doc/release.rst`) give each release's
changes, sign-off runs and known limits, and `tb/pending` lists the open
items, none at present. The main limits are these:

- The SRAM macros have a typical view only, so every timing, power and IR
  figure that rests on them is an estimate. Glitch power is not counted.
- On `ame_top` the largest distance from a site to a spare cluster is
  14.873 um against 15 um, and the port register skew 34.0 ps against the
  40 ps of the 800 ps grade. On `ame_top_compact` hold at FF meets +10 ps
  by 0.5 ps.
- The compact layout carries 11,855 hold buffers against 10,036 on
  `ame_top`, from a wider spread of clock arrivals between the channels
  and the band (runs 023 and 024). The clock-tree step that moves late
  gates and leaves up the tree runs on the compact layout only, and is a
  candidate for a later revision of `ame_top`.
- No metal-only change was rehearsed on the compact layout, and it has no
  metal-only sign-off configuration.
- The ECO stage of `ame_top` adds about 1,400 hold buffers at 800 ps, and
  its own extraction reads the worst port path 4.6 to 6.8 ps better than
  the sign-off does.
- The project's equivalence proof of a metal-only change ends undecided with
  the release synthesis's hints, so the sign-off's own checks judge a changed
  block. The kit has no antenna rules, so the metal-only stage's antenna
  comparison is seen failing only on planted rules.
- Mutants 25 and 95 survive every bench, and mutant 15 is caught only by the
  sleep and wake testbench, which does not count at a release. The
  sign-off's rtl check rests about 350 of 21,335 compare points on random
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
(`make timing-readout`, `make path-families`, `make sram-clocks`), check the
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
