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

## Release 1.0

This is release 1.0 of `ame_top`, tagged `v1.0`. `doc/release.rst` lists
what it holds, the views, the checks that ran and the known limits. The
figures below come from the whole sign-off run 008 on commit 49dd56e, made
by `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
build folder; run 009 repeated it with the release bars on the release
commit 02bd02a, which ended SIGNOFF PASS ame_top with 31 checks passed
(`runs/009_release.rst`).

## Targets and results

The table sets the specification's targets against the measured results of
run 008 (`runs/008_signoff.rst`) and the project's own checks on the same
layout.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +34.6 ps |
| Hold at FF | no violation | hold slack +13.8 ps |
| Scan shift at 100 MHz | met | setup slack +317 ps at SS |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | 4,586 cycles |
| Cells | about 50,000 placed (about 40,000 synthesized at interpolator width 4), at most 100,000 | 40,006 synthesized, 51,229 placed |
| SLVT share of cells | at most 28% | 4.45% |
| Outline | 1.6:1 at 53% starting utilization, fixed at RTL freeze | 238.842 x 149.310 um (35,661 um2), 53.1% at the floorplan |
| Global route | no overflow | 0 gcell edges over capacity |
| Static IR drop | at most 2% per rail | 0.96% VDD, 1.20% VSS |
| Idle standard-cell power | at most 15% of full load | 14.1% (1.734 of 12.324 mW) |
| Partial-load standard-cell power | at most 50% of full load | 20.3% (2.503 of 12.324 mW) |
| Flops behind clock gates | at least 90% | 95.1%, 43 of 43 planned gates |
| Router violations and DRC markers | none | 0 and 0 |
| Sign-off verdict, release bars | SIGNOFF PASS | PASS (run 008); PASS with the release bars (run 009) |

Power is standard-cell power at the typical corner on the routed netlist with
its parasitics, from the testbench's sustained, idle and partial-load runs
(`views/power/`). The macros have a typical view only, so every figure that
rests on their timing or power is an estimate, and glitch power is not
counted.

## What is closed and what is open

Run 008, the whole sign-off run on the routed block built from a clean
checkout, gives SIGNOFF PASS ame_top with 30 checks passed, the rebuilt
views, the outline goal and the four planted faults of this design among
them, and frozen, antenna, levels and record not applicable
(`runs/008_signoff.rst`). The project's own checks pass on the same layout:
floorplan and outline, the M7 reservation measured on every routed wire,
via and cut, the shift through all 16 scan chains, the SLVT share, the
gating plan and gated share, the proof of the placed netlist against the
RTL, the four-state reset simulation on the RTL and on the final netlist,
the three power ratios and the view checks. Global routing ends with no
overflow (`runs/005_macro_row.rst`), and the ECO stage runs in every build
(`runs/007_eco_planted.rst`). The block is flat, so flat timing across a
hierarchy does not apply. The RTL is frozen, and the outline is fixed at
238.842 x 149.310 um (section 7.1 of the block specification).
The list of open items, `signoff/pending`, is empty; the sign-off command
accepts one such list, so there is no `tb/pending`.

Open items and known weaknesses:

- The SRAM macros have a typical view only, so every timing, power and IR
  figure that rests on them is an estimate; glitch power is not counted.
- The block takes 1.20% of the 2% static IR budget on VSS (0.96% on VDD),
  since the supply stacks were thinned to two rows of cuts to free M6 over
  the macros; the encoder top keeps the rest (integration notes, section 4).
- Idle power is 14.1% of full load against 15%, a margin of 0.9 points;
  the descriptor slot is clocked while empty and the macros' clocks are not
  gated.
- The rtl check rests 213 of 21,238 compare points on random cycles.
- The ECO stage's own extraction reads setup about 12 ps worse and hold
  0.5 ps better than the sign-off's.
- The Liberty setup tables are about 2 ps optimistic at 40 ps of input slew
  on `res_ready`; the models carry no derates, uncertainty or driver.
- The M7 check reads no pins or macro obstructions on M7 and measures no
  end-of-line rule; the gating plan is checked by gate name, not by proving
  each flop behind its stage's gate.
- The netlist reset simulation starts both resets together from all-X and
  then applies each alone; each reset alone from all-X was not run.
- The sign-off's `sdc` fault takes about 40 minutes of each whole run.
- Mutants 24 and 95 of the sign-off draw survive, while the draw's score
  passes (29 of 30, and 19 of 20 in control logic). 24 is believed
  equivalent, but the equivalence checker ended undecided on it
  (`make mutant-proof`); 95 is not seen at any port. No bench assertion was
  added for them, because the sign-off's design check fails a bench that
  reaches inside the design (`doc/verification.rst`, section 3). Mutants 99
  and 104 are caught by the `core_reset` run, and the sign-off command's own
  proof finds 105 equivalent.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | block specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of `ame_top`, one module per file; `rtl/models/` holds simulation models of the macros and the clock gate |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | project tests; `tests/cases/` holds the generated vectors and hand-written inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macro placement, M7 reservation, power grid, clock tree and ECO stage, stage settings; `flow/views/` the view writers |
| `scripts/` | own checks (floorplan and M7 reservation, SLVT share, clock gating, scan, power, views) and the timing read-out |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `views/` | committed hand-off views of the routed block: LEF, Liberty at SS and FF, SDC by mode; `views/power/` the three power reports |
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
latency and skew of the final layout. `tools/README.rst` lists the tools,
their versions and the step each one runs.

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS signs the block off.
