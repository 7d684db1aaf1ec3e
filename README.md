# Meaford-AME

Meaford-AME is the affine bi-prediction motion search block of an 8K VVC
encoder. It takes a coding unit's descriptor, two 96x64 reference windows and
the original block, refines the two 4-parameter affine control points of each
reference list over up to three Gauss-Newton iterations, and returns the best
control points with their SATD. It is one flat ASAP7 block, `ame_top`, of
about 50,000 standard cells and nine SRAM macros. One layout is signed off
in two speed grades at the slow corner: 1.125 GHz (889 ps), the mission
clock, and 1.25 GHz (800 ps). The encoder carries eight instances.

![ame_top after routing](doc/images/ame_top.png)

The picture shows the routed block with the signal wires of each layer:
the nine SRAM macros in one row along the south edge, flipped so that their
read data pins face the channels (list-0 and list-1 reference banks, the
original, then the low and the high halves of record sides A and B), the
logic band above them, fill and descriptor pins west, result pins east, and
APB, clocks and test north.

## Release 1.3

This is release 1.3 of `ame_top`, the design at commit 9835589. It adds
a 1.25 GHz grade to release 1.2 on the same outline, pins, floorplan, power
grid, M7 reservation, spare clusters and revision cells. The one netlist,
GDS and set of views are signed off twice: as `ame_top` under the
specification's limits at 889 ps and as `ame_top_g125` under the grade's
limits at 800 ps, which differ only in the core period and the bound on
the crossings and resets (`doc/spec.rst`, section 9). The port budgets stay
in absolute picoseconds, so the block's own share of each port path shrinks
at 800 ps to 450, 400 and 355 ps. At 4,586 cycles a 32x32 bi CU one
instance gives 279 Mpixel/s at 1.25 GHz, against the 249 Mpixel/s of 8K60.

- The layout closes against 800 ps. The constraints take the period from
  `CLK_PERIOD_PS`, so the two grades' SDC share every other line, and each
  grade has its own design description, so the sign-off runs the testbench,
  the power workload and the IR analysis at its period.
- The update's dividers take non-restoring steps. Their restoring step was
  the worst path family at the first placement at 800 ps (43 endpoints,
  -46.4 ps), and a register inside that loop would change the quotient;
  the quotient, the step count and the cycle count are unchanged
  (`runs/018_first_placement_800.rst`, `runs/019_closure_800.rst`).
- SLVT goes only where a path needs it. The port buffers go back to LVT
  after the clock tree, and the ECO stage takes every SLVT cell back to LVT
  on the routed wires wherever the worst path through it keeps 30 ps. The
  SLVT share fell from 7.72% to 3.92%; the picture below marks the SLVT
  cells.
- The global route counts M6 in full, since no cell has a pin on it; with
  a fifth kept back one gcell edge was one track over.
- Metal-only changes have a configuration per grade, and the metal-only
  stage's M7 obstruction, supply shape and antenna comparisons are each
  seen to fail on a bad input.

`doc/release.rst` lists what changed and why; release 1.2 still builds
from commit bb43a10, release 1.1 from 385aed6 and release 1.0 from 02bd02a.

The figures below come from run 020, `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit f6d0618 with an empty build folder; the
800 ps configuration ran whole again on the same build after two fixes of
the sleep and wake testbench (`runs/020_signoff.rst`). Run 022 repeated it
with the release bars on the release commit 9835589, in a clean checkout
whose empty build folder was filled at commit 494b4e1 (the commits between
change documents only), and ended SIGNOFF PASS for both grades
(`runs/022_release.rst`). The commits
after 9835589 change documents and run records only.

![Placement by threshold voltage](doc/images/ame_top_slvt.png)

## Targets and results

The table sets the targets against the measured results of run 020 and the
project's own checks on the same layout at each grade, with those of
release 1.2 (run 015, 889 ps) beside them. The rows marked "release" are the
release's own targets, which release 1.3 keeps at both grades.

| Target | Limit | Release 1.2, 889 ps (run 015) | Release 1.3, 889 ps (run 020) | Release 1.3, 800 ps (run 020) |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | +20 ps or better | +47.8 ps | +118.6 ps | +29.6 ps |
| Hold at FF | +10 ps or better | +11.5 ps | +15.5 ps | +15.5 ps |
| Scan shift at 100 MHz | met | +275 ps at SS | +238 ps at SS | +149 ps at SS |
| Port register skew, SS | 5% of the period (44 ps, 40 ps) | 22.7 ps | 34.0 ps | 34.0 ps |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | 4,586 | 4,586 | 4,586 |
| Cells | at most 100,000 | 40,366 synthesized, 53,436 final | 40,836 synthesized, 55,478 final | same layout |
| SLVT share of cells | at most 28% | 7.72% | 3.92% | same layout |
| Outline | 1.6:1 at 53% starting utilization, fixed at RTL freeze | 238.842 x 149.310 um | unchanged | same layout |
| Global route | no overflow | 0 | 0 | same layout |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 | same layout |
| Static IR drop, worst rail | at most 2% | 0.84% | 0.66% | 0.72% |
| Idle standard-cell power, of full load | at most 15% (release: 5%) | 3.6% | 3.5% (0.434 of 12.543 mW) | 3.3% (0.466 of 13.928 mW) |
| Partial-load standard-cell power, of full load | at most 50% | 18.9% | 18.3% | 18.2% |
| Flops behind clock gates | at least 90% | 98.6% | 98.6% | same layout |
| Idle block power, macros included (release) | at most 3.0 mW | 1.604 mW (estimate) | 1.594 mW (estimate) | 1.626 mW (estimate) |
| Sustained block power, macros included (release) | at most 32.7 mW | 23.366 mW (estimate) | 23.464 mW (estimate) | 25.934 mW (estimate) |
| Spare clusters (release 1.2) | every site within 15 um of a cluster centre | 14.873 um | 14.873 um | same layout |
| Sign-off verdict | SIGNOFF PASS | PASS (run 015), PASS with the release bars (run 017) | PASS (run 020), PASS with the release bars (run 022) | PASS (run 020, second run after the testbench fixes), PASS with the release bars (run 022) |

Power is counted at the typical corner on the routed netlist with its
parasitics, from the testbench's sustained, idle and partial-load runs at
each grade's period (`views/power/`). The macros have a typical view only,
so every figure that rests on their timing or power, the block powers among
them, is an estimate, and glitch power is not counted.

## Metal-only change, rehearsed

The change path was shown again on a copy of release 1.3, never released
(`eco/rehearsal/`, `runs/021_rehearsal.rst`). The revision byte moves to
0x02, and a late fix sets bit 126 of the result word when a CU ran three
iterations and found the third best, in a spare flop and five spare gates
of cluster `spare_09_0`, 10.5 to 13.6 um from the registers they join.
The flop is stitched into scan chain 6. The stage kept every cell, place and
fill cell, the M7 obstructions and the supply shapes, and rerouted 19 nets,
one of them (a `pclk` leaf) not named by the change list. The project's
routed checks passed on the changed database. The change has a sign-off
configuration at each grade, and counts only when both pass: both ended
SIGNOFF PASS with 29 checks, their slack within 0.01 ps of the release's
at both grades. The stage refused each of
five bad change lists: a moved cell, a net with two drivers, an opened
reserved M7 track, a removed VDD shape and planted antenna rules.

## What is closed and what is open

Run 020, the whole sign-off on the routed block built from a clean checkout
of commit f6d0618, gives SIGNOFF PASS ame_top with 30 checks passed, the
lock, the rebuilt views, the outline goal and the four planted faults among
them, and SIGNOFF PASS ame_top_g125 with 29 checks passed, on its second
run after the sleep and wake testbench was fixed for the 800 ps period
(`runs/020_signoff.rst`). Run 022 on the release commit 9835589 ended
SIGNOFF PASS for both grades with the release bars, nothing open and every
recorded figure within its bar (`runs/022_release.rst`). The project's own checks pass on the same layout:
floorplan and outline, the M7 reservation measured on every routed wire,
via and cut, the placed core and macro gates, the spare clusters and
revision pairs, the shift through all 16 scan chains, the SLVT share, the
gating plan with the core gate, the always-on group and the macro gates,
the proof of the placed netlist against the RTL, the four-state reset
simulation on the RTL and on the final netlist from all-X, with both resets
and with each reset alone, the power check at each grade's period against
the specification's and the release's targets, and the view checks. Global
routing ends with no overflow (`runs/019_closure_800.rst`). The block is
flat, so flat timing across a hierarchy does not apply. The list of open
items, `tb/pending`, is empty.

Open items and known weaknesses:

- The SRAM macros have a typical view only, so every timing, power and IR
  figure that rests on them is an estimate; glitch power is not counted.
- The largest distance from a site to a spare cluster is 14.873 um against
  15 um, at the top of the west end slot; the grid was derived for 14.7 um.
- The port register skew is 34.0 ps against the 40 ps of the faster grade:
  a fill write register in a channel. No register takes useful skew.
- The proof of a changed block's netlist against its patched RTL
  (`make equiv` on the rehearsal) ends undecided with the release
  synthesis's hints and passes only without them (`runs/016_rehearsal.rst`).
  The sign-off's own equivalence checks judge the changed block.
- The kit has no antenna rules, so the metal-only stage's antenna count is
  0 on every database; its comparison is shown failing on planted rules.
- The ECO stage's hold repair adds about 1,400 hold buffers at 800 ps,
  because the repair after global routing ends on a setup pass that takes
  hold buffers out (`runs/019_closure_800.rst`).
- The global route counts M6 in full while the placement keeps a fifth of
  it back in its estimate.
- The descriptor slot (99 flops) is clocked at idle, because `desc_ready`
  keeps its release 1.0 behaviour (design review, case T4).
- Mutant 15 of the sign-off draw (`u_wake.org_seen` stuck at 1, so the core
  never sleeps) is caught only by the sleep and wake testbench, which does
  not count at a release; mutants 25 and 95 survive every bench
  (`doc/verification.rst`, sections 3 and 3.1). No bench pins the idle
  count of 16 exactly.
- The rtl check rests about 107 of 21,311 compare points on random cycles.
- The ECO stage's own extraction read the worst port path at 800 ps 4.6 to
  6.8 ps better than the sign-off's.
- The Liberty setup tables are about 2 ps optimistic at 40 ps of input slew;
  the models carry no derates, uncertainty or driver.
- The M7 check reads no pins or macro obstructions on M7 and measures no
  end-of-line rule.
- The sign-off's `sdc` fault takes about 16 minutes of each whole run of
  the 889 ps grade; the planted faults run in that configuration only.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | block specification, interface specification, integration notes, design review, release notes, the spare cluster list |
| `rtl/` | SystemVerilog of `ame_top`, one module per file; `rtl/models/` holds simulation models of the macros, the clock gate and the tie cells |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | self-checking top-level testbench; `tb/pending`, the list of open items |
| `tests/` | project tests; `tests/sleep/` the sleep and wake testbench; `tests/cases/` holds the generated vectors and hand-written inputs |
| `constraints/` | SDC by mode (`func`, `shift`), with the grade's core period from `ame_top_period.sdc` |
| `flow/` | floorplan, pins, macro placement, M7 reservation, power grid, spare clusters, clock tree, ECO stage and metal-only change stage, stage settings; `flow/views/` the view writers |
| `scripts/` | own checks (floorplan and M7 reservation, spare clusters and revision cells, SLVT share, clock gating, scan, power, views), the timing and SRAM clock read-outs and the pictures |
| `signoff/` | sign-off configurations of both grades (`ame_top`, `ame_top_g125`), of the rehearsed metal-only change at each grade, the shared block and change parts, and the locked limits |
| `runs/` | run table and records |
| `views/` | committed hand-off views of the routed block: LEF, Liberty at SS and FF, SDC by mode and grade; `views/power/` the three power reports of each grade |
| `eco/` | metal-only changes, each with its RTL, specification, model and testbench patches and its change list |
| `tools/` | everything that names the tools: make include, synthesis script, tool notes |

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make eco`, `make final` and `make gds` build the layout stages
under `build/`, each rerun only when the content of its inputs changes.
`make views` writes the hand-off views of the routed block and checks them
against it (integration notes, section 8). `make signoff` rebuilds all of it,
runs the sign-off command for both grades (`signoff/ame_top.toml` and
`signoff/ame_top_g125.toml`) and then the project's own checks, with the
power check at each grade; give it `SIGNOFF_ARGS=--record` to write the
runs' figures to `runs/signoff.csv`. `make path-families FAMILY_STAGE=place`
groups a stage's setup paths by family and cause, and
`make readme-image PICTURE_RUN="run NNN"` draws the layout and threshold
voltage pictures.
`make eco-plant` runs the ECO stage on a copy of the routed database with a
planted setup miss, and `make timing-readout` lists the worst paths, clock
latency and skew of the final layout, `make sram-clocks` the SRAM clocks
against the register mean. `make check-spares` checks the spare clusters and
revision pairs of the routed layout. `make eco-metal ECO_NAME=NAME` builds a
metal-only change under `eco/NAME/` on the routed release,
`make eco-metal-own-checks ECO_NAME=NAME ECO_REVISION=0xNN` runs the
project's routed checks on it, and `signoff/ame_top_NAME.toml` and
`signoff/ame_top_g125_NAME.toml` are its sign-off configurations, both of
which must pass. `make congestion-map`, `make spare-image` and
`make spare-list SPARE_RUN=...` redraw the pictures and the spare cluster
list. `tools/README.rst` lists the tools,
their versions and the step each one runs.

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS signs the block off.
