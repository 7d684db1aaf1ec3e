# Meaford-AME

Meaford-AME is the affine bi-prediction motion search block of an 8K VVC
encoder. It takes a coding unit's descriptor, two 96x64 reference windows and
the original block, refines the two 4-parameter affine control points of each
reference list over up to three Gauss-Newton iterations, and returns the best
control points with their SATD. It is one flat ASAP7 block, `ame_top`, of
about 50,000 standard cells and nine SRAM macros, clocked at 1.125 GHz at
the slow corner. The encoder carries eight instances.

![ame_top after routing](doc/images/ame_top.png)

The picture shows the routed block: the nine SRAM macros in one row along
the south edge, flipped so that their read data pins face the logic band
(list-0 and list-1 reference banks, the original, then the low and the high
halves of record sides A and B), the logic band above them, fill and
descriptor pins west, result pins east, and APB, clocks and test north.

## Release 1.3 in work

Release 1.3 adds a 1.25 GHz grade (800 ps) of the same layout, signed off
as `ame_top_g125` beside `ame_top` at 889 ps (`doc/spec.rst`, section 9).
Its RTL, flow, constraints, views and pictures are on `main`, and its
layout passes the sign-off's timing groups at 800 ps (+29.6 ps setup at
SS, +15.5 ps hold at FF, `runs/019_closure_800.rst`); its whole sign-off
runs are not yet recorded. Until they are, release 1.2 below, at commit
bb43a10, stays the release, and the figures and open items below are
release 1.2's. The pictures and views already show the release 1.3 layout.

## Release 1.2

This is release 1.2 of `ame_top`, the design at commit bb43a10. It adds
what a production block carries for metal-only changes and keeps the
function, the outline, the pins, the floorplan and the clock structure of
release 1.1:

- 59 clusters of 21 unused LVT cells (four NAND2, four NOR2, two inverters,
  two AOI22, two OAI22, one XOR2, two BUFx2, two scan flops and their two
  tie cells) on a grid derived so that every standard-cell site lies within
  15 um of a cluster centre, placed and fixed before the logic, with inputs
  on their cluster's ties and outputs open;
- a revision byte of `ID` taken from eight pairs of tie cells beside the
  APB registers, one cell of each pair driving its bit and the other left
  open, so that a later revision needs metal alone (`ID` still reads
  0x414D4501);
- a metal-only change stage, `make eco-metal ECO_NAME=NAME`, that applies a
  change list under `eco/NAME/` to a copy of the routed release and routes
  only the touched nets again.

Each SRAM macro's clock gate now takes its clock from a point of the tree
early enough that the SRAM clocks arrive 29 to 41 ps after the registers'
mean at SS, against 126 to 151 ps in release 1.1; that removed 3,047 hold
buffers from the SRAM inputs. The spare clusters, the revision cells and
the place of every cluster are listed in `doc/spare_clusters.rst`, and the
integration notes (section 9) say how a metal-only change is made and
checked. `doc/release.rst` lists what changed and why; release 1.1 still
builds from commit 385aed6 and release 1.0 from commit 02bd02a.

The figures below come from the whole sign-off run 015 on commit 1822e9a,
made by `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an
empty build folder (`runs/015_signoff.rst`); run 017 repeated it with the
release bars on the release commit bb43a10 and ended SIGNOFF PASS ame_top
with 31 checks passed (`runs/017_release.rst`). The commits after bb43a10
change documents only.

![Placement with the spare clusters and revision pairs](doc/images/ame_top_spares.png)

## Targets and results

The table sets the targets against the measured results of run 015 and the
project's own checks on the same layout, with those of release 1.1
(run 011) beside them. The rows marked "release" are the release's own
targets, which release 1.2 keeps from release 1.1 and the project's power
check holds; the spare clusters' leakage is counted in them.

| Target | Limit | Release 1.1 (run 011) | Release 1.2 (run 015) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, setup slack +20 ps or better | +24.7 ps | +47.8 ps |
| Hold at FF | +10 ps or better | +11.3 ps | +11.5 ps |
| Scan shift at 100 MHz | met | +284 ps at SS | +275 ps at SS |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | 4,586 | 4,586 |
| Cells | about 50,000 placed (about 40,000 synthesized), at most 100,000 | 40,324 synthesized, 54,907 in the final netlist | 40,366 synthesized, 53,436 in the final netlist, 1,255 of them spare and revision cells |
| SLVT share of cells | at most 28% | 4.46% | 7.72% |
| Outline | 1.6:1 at 53% starting utilization, fixed at RTL freeze | 238.842 x 149.310 um | unchanged |
| Global route | no overflow | 0 | 0 |
| Static IR drop | at most 2% per rail | 0.75% VDD, 0.81% VSS | 0.73% VDD, 0.84% VSS |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 |
| Idle standard-cell power, of full load | at most 15% | 3.5% | 3.6% (0.443 of 12.444 mW) |
| Partial-load standard-cell power, of full load | at most 50% | 19.2% | 18.9% (2.348 of 12.444 mW) |
| Flops behind clock gates | at least 90% | 98.6% | 98.6%, 43 of 43 planned gates, the core gate and 9 macro gates |
| Idle standard-cell power, of full load (release) | at most 5% | 3.5% | 3.6% |
| Idle block power, macros included (release) | at most 3.0 mW | 1.594 mW (estimate) | 1.604 mW (estimate) |
| Sustained block power, macros included (release) | at most 32.7 mW | 23.467 mW (estimate) | 23.366 mW (estimate) |
| Spare clusters (release 1.2) | every site within 15 um of a cluster centre | none | 59 clusters, largest distance 14.873 um |
| Sign-off verdict | SIGNOFF PASS | PASS (run 011), PASS with the release bars (run 012) | PASS (run 015), PASS with the release bars (run 017) |

Power is counted at the typical corner on the routed netlist with its
parasitics, from the testbench's sustained, idle and partial-load runs
(`views/power/`). The macros have a typical view only, so every figure that
rests on their timing or power, the block powers among them, is an
estimate, and glitch power is not counted.

## Metal-only change, rehearsed

The change path was shown once on a copy of the release, never released
(`eco/rehearsal/`, `runs/016_rehearsal.rst`). The revision byte moves to
0x02, and a late fix sets bit 126 of the result word when a CU ran three
iterations and found the third best, in a spare flop and five spare gates
of the two nearest clusters, 6.5 to 8.1 um from the registers they join.
The flop is stitched into scan chain 14. The stage kept every cell, place and
fill cell and rerouted 19 nets, all of them named by the change list, and
the changed block's own sign-off configuration, with the locked limits and
a frozen table on base layers, pins and outline, ended SIGNOFF PASS
ame_top_rehearsal with 29 checks passed; its setup and hold equal the
release's at every corner. The project's routed checks passed on the
changed database, and the frozen check failed, as it must, on a copy whose
change list moves one cell.

## What is closed and what is open

Run 015, the whole sign-off run on the routed block built from a clean
checkout of commit 1822e9a, gives SIGNOFF PASS ame_top with 30 checks
passed, the lock, the rebuilt views, the outline goal and the four planted
faults of this design among them, and frozen, antenna, levels and record
not applicable (`runs/015_signoff.rst`). The project's own checks pass on
the same layout: floorplan and outline, the M7 reservation measured on every
routed wire, via and cut, the placed core and macro gates, the spare
clusters and revision pairs, the shift through all 16 scan chains, the SLVT
share, the gating plan with the core gate, the always-on group and the macro
gates, the proof of the placed netlist against the RTL, the four-state reset
simulation on the RTL and on the final netlist from all-X, with both resets
and with each reset alone, the power check against the specification's and
the release's targets, and the view checks. Global routing ends with no
overflow and the ECO stage changes nothing (`runs/013_spare_layout.rst`).
The block is flat, so flat timing across a hierarchy does not apply. The
list of open items, `tb/pending`, is empty.

Open items and known weaknesses:

- The SRAM macros have a typical view only, so every timing, power and IR
  figure that rests on them is an estimate; glitch power is not counted.
- Hold at FF is +11.5 ps against the +10 ps that the block keeps. The five
  worst hold paths are scan links (`runs/013_spare_layout.rst`).
- The largest distance from a site to a spare cluster is 14.873 um against
  15 um, at the top of the west end slot; the grid was derived for 14.7 um.
- The proof of a changed block's netlist against its patched RTL
  (`make equiv` on the rehearsal) ends undecided with the release
  synthesis's hints and passes only without them
  (`runs/016_rehearsal.rst`). The sign-off's own equivalence checks judge
  the changed block.
- The metal-only stage's comparisons of M7 obstructions, supply shapes and
  antennas before and after a change have not been seen to fail on a bad
  input; its cell comparison and driver check have.
- M6 keeps a fifth of its capacity back at global routing, against a
  quarter on the other layers (`runs/010_sleep_layout.rst`).
- The descriptor slot (99 flops) is clocked at idle, because `desc_ready`
  keeps its release 1.0 behaviour (design review, case T4).
- Mutant 15 of the sign-off draw (`u_wake.org_seen` stuck at 1, so the core
  never sleeps) is caught only by the sleep and wake testbench, which does
  not count at a release; mutants 25 and 95 survive every bench
  (`doc/verification.rst`, sections 3 and 3.1). No bench pins the idle
  count of 16 exactly.
- The rtl check rests 107 of 21,311 compare points on random cycles.
- The ECO stage's own extraction reads setup about 6 to 12 ps worse and
  hold about 0.5 to 1 ps better than the sign-off's.
- The Liberty setup tables are about 2 ps optimistic at 40 ps of input slew;
  the models carry no derates, uncertainty or driver.
- The M7 check reads no pins or macro obstructions on M7 and measures no
  end-of-line rule.
- The sign-off's `sdc` fault takes about 16 minutes of each whole run.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | block specification, interface specification, integration notes, design review, release notes, the spare cluster list |
| `rtl/` | SystemVerilog of `ame_top`, one module per file; `rtl/models/` holds simulation models of the macros, the clock gate and the tie cells |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | self-checking top-level testbench; `tb/pending`, the list of open items |
| `tests/` | project tests; `tests/sleep/` the sleep and wake testbench; `tests/cases/` holds the generated vectors and hand-written inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macro placement, M7 reservation, power grid, spare clusters, clock tree, ECO stage and metal-only change stage, stage settings; `flow/views/` the view writers |
| `scripts/` | own checks (floorplan and M7 reservation, spare clusters and revision cells, SLVT share, clock gating, scan, power, views), the timing and SRAM clock read-outs and the pictures |
| `signoff/` | sign-off configurations (the block, and the rehearsed metal-only change) and locked limits |
| `runs/` | run table and records |
| `views/` | committed hand-off views of the routed block: LEF, Liberty at SS and FF, SDC by mode; `views/power/` the three power reports |
| `eco/` | metal-only changes, each with its RTL, specification, model and testbench patches and its change list |
| `tools/` | everything that names the tools: make include, synthesis script, tool notes |

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make eco`, `make final` and `make gds` build the layout stages
under `build/`, each rerun only when the content of its inputs changes.
`make views` writes the hand-off views of the routed block and checks them
against it (integration notes, section 8). `make signoff` rebuilds all of it,
runs the sign-off command and then the project's own checks; give it
`SIGNOFF_ARGS=--record` to write the run's figures to `runs/signoff.csv`.
`make eco-plant` runs the ECO stage on a copy of the routed database with a
planted setup miss, and `make timing-readout` lists the worst paths, clock
latency and skew of the final layout, `make sram-clocks` the SRAM clocks
against the register mean. `make check-spares` checks the spare clusters and
revision pairs of the routed layout. `make eco-metal ECO_NAME=NAME` builds a
metal-only change under `eco/NAME/` on the routed release,
`make eco-metal-own-checks ECO_NAME=NAME ECO_REVISION=0xNN` runs the
project's routed checks on it, and `signoff/ame_top_NAME.toml` is its
sign-off configuration. `make congestion-map`, `make spare-image` and
`make spare-list SPARE_RUN=...` redraw the pictures and the spare cluster
list. `tools/README.rst` lists the tools,
their versions and the step each one runs.

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS signs the block off.
