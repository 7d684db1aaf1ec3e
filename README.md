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

## Release 1.1

This is release 1.1 of `ame_top`, the design at commit 385aed6. It adds a clock gate
to each SRAM macro and a core sleep gate that stops the clock of everything
behind the ports after 16 idle cycles, and keeps the function, the outline,
the pins and the floorplan of release 1.0. `doc/release.rst` lists what
changed and why, the views, the checks that ran and the known limits;
release 1.0 still builds from commit 02bd02a. The figures below come from
the whole sign-off run 011 on commit 36d46a7, made by
`make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
build folder (`runs/011_signoff.rst`); run 012 repeated it with the release
bars on the release commit 385aed6 and ended SIGNOFF PASS ame_top with 31
checks passed (`runs/012_release.rst`). The commits after 385aed6 change
documents only.

## Targets and results

The table sets the targets against the measured results of run 011 and the
project's own checks on the same layout, with those of release 1.0
(run 008) beside them. The last five rows are release 1.1's own targets,
which the project's power check holds.

| Target | Limit | Release 1.0 (run 008) | Release 1.1 (run 011) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, setup slack +20 ps or better | +34.6 ps | +24.7 ps |
| Hold at FF | +10 ps or better | +13.8 ps | +11.3 ps |
| Scan shift at 100 MHz | met | +317 ps at SS | +284 ps at SS |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | 4,586 | 4,586 |
| Cells | about 50,000 placed (about 40,000 synthesized), at most 100,000 | 40,006 synthesized, 51,229 placed | 40,324 synthesized, 54,907 in the final netlist |
| SLVT share of cells | at most 28% | 4.45% | 4.46% |
| Outline | 1.6:1 at 53% starting utilization, fixed at RTL freeze | 238.842 x 149.310 um | unchanged |
| Global route | no overflow | 0 | 0 |
| Static IR drop | at most 2% per rail | 0.96% VDD, 1.20% VSS | 0.75% VDD, 0.81% VSS |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 |
| Idle standard-cell power, of full load | at most 15% | 14.1% | 3.5% (0.434 of 12.548 mW) |
| Partial-load standard-cell power, of full load | at most 50% | 20.3% | 19.2% (2.408 of 12.548 mW) |
| Flops behind clock gates | at least 90% | 95.1% | 98.6%, 43 of 43 planned gates, the core gate and 9 macro gates |
| Idle standard-cell power, of full load (release 1.1) | at most 5% | 14.1% | 3.5% (0.434 of 12.548 mW) |
| Idle block power, macros included (release 1.1) | at most 3.0 mW | 30.1 mW | 1.594 mW (estimate) |
| Sustained block power, macros included (release 1.1) | at most 32.7 mW | 40.9 mW | 23.467 mW (estimate) |
| Sign-off verdict | SIGNOFF PASS | PASS (run 008), PASS with the release bars (run 009) | PASS (run 011), PASS with the release bars (run 012) |

Power is counted at the typical corner on the routed netlist with its
parasitics, from the testbench's sustained, idle and partial-load runs
(`views/power/`). The macros have a typical view only, so every figure that
rests on their timing or power, the block powers among them, is an
estimate, and glitch power is not counted.

## What is closed and what is open

Run 011, the whole sign-off run on the routed block built from a clean
checkout of commit 36d46a7, gives SIGNOFF PASS ame_top with 29 checks
passed, the rebuilt views, the outline goal and the four planted faults of
this design among them, and lock, frozen, antenna, levels and record not
applicable (`runs/011_signoff.rst`). The project's own checks pass on the
same layout: floorplan and outline, the M7 reservation measured on every
routed wire, via and cut, the placed core and macro gates, the shift
through all 16 scan chains, the SLVT share, the gating plan with the core
gate, the always-on group and the macro gates, the proof of the placed
netlist against the RTL, the four-state reset simulation on the RTL and on
the final netlist from all-X, with both resets and with each reset alone,
the power check against the specification's and the release's targets, and
the view checks. Global routing ends with no overflow and the ECO stage
changes nothing (`runs/010_sleep_layout.rst`). The block is flat, so flat
timing across a hierarchy does not apply. The list of open items,
`tb/pending`, is empty.

Open items and known weaknesses:

- The SRAM macros have a typical view only, so every timing, power and IR
  figure that rests on them is an estimate; glitch power is not counted.
- Hold at FF is +11.3 ps against the +10 ps that the block keeps, and
  setup at SS +24.7 ps against +20 ps. The SRAM clocks arrive up to
  about 185 ps after the registers' mean at SS, since each macro gate drives
  its macro's pin itself (`runs/010_sleep_layout.rst`).
- M6 keeps a fifth of its capacity back at global routing, against a
  quarter on the other layers; with a quarter, four gcell edges at the pin
  face of `u_ref_l1_even` overflowed by one track each, with tracks free
  (`runs/010_sleep_layout.rst`).
- The descriptor slot (99 flops) is clocked at idle, because `desc_ready`
  keeps its release 1.0 behaviour (design review, case T4); it takes about
  a third of the idle standard-cell power.
- Mutant 15 of the sign-off draw (`u_wake.org_seen` stuck at 1, so the core
  never sleeps) is caught only by the sleep and wake testbench, which does
  not count at a release; mutants 25 and 95 survive every bench, as 24 and
  95 did in release 1.0 (`doc/verification.rst`, sections 3 and 3.1). No
  bench pins the idle count of 16 exactly, since every sleep follows a
  crossing transfer whose end is not seen at the ports.
- The rtl check rests 108 of 21,311 compare points on random cycles.
- The ECO stage's own extraction reads setup about 6 to 12 ps worse and
  hold about 0.5 to 1 ps better than the sign-off's.
- The Liberty setup tables are about 2 ps optimistic at 40 ps of input slew;
  the models carry no derates, uncertainty or driver.
- The M7 check reads no pins or macro obstructions on M7 and measures no
  end-of-line rule.
- The sign-off's `sdc` fault takes about 40 minutes of each whole run.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | block specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of `ame_top`, one module per file; `rtl/models/` holds simulation models of the macros and the clock gate |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | self-checking top-level testbench; `tb/pending`, the list of open items |
| `tests/` | project tests; `tests/sleep/` the sleep and wake testbench; `tests/cases/` holds the generated vectors and hand-written inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macro placement, M7 reservation, power grid, clock tree and ECO stage, stage settings; `flow/views/` the view writers |
| `scripts/` | own checks (floorplan and M7 reservation, SLVT share, clock gating, scan, power, views) and the timing read-out |
| `signoff/` | sign-off configuration and locked limits |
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
