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
figures below come from the whole sign-off run 008 on commit @COMMIT@,
made by `make signoff SIGNOFF_ARGS="--record --release"` from a clean
checkout with an empty build folder.

## Targets and results

The table sets the specification's targets against the measured results of
run 008 (`runs/008_release.rst`) and the project's own checks on the same
layout.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack @SETUP@ ps |
| Hold at FF | no violation | hold slack @HOLD@ ps |
| Scan shift at 100 MHz | met | setup slack @SHIFT@ ps at SS |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | @CYCLES@ cycles |
| Cells | about 50,000 placed (about 40,000 synthesized at interpolator width 4), at most 100,000 | @SYNTH@ synthesized, @PLACED@ placed |
| SLVT share of cells | at most 28% | @SLVT@ |
| Outline | 1.6:1 at 53% starting utilization, fixed at RTL freeze | 238.842 x 149.310 um (35,661 um2), 53.1% at the floorplan |
| Global route | no overflow | 0 gcell edges over capacity |
| Static IR drop | at most 2% per rail | @IR@ |
| Idle standard-cell power | at most 15% of full load | @IDLE@ |
| Partial-load standard-cell power | at most 50% of full load | @PARTIAL@ |
| Flops behind clock gates | at least 90% | @GATED@ |
| Router violations and DRC markers | none | 0 and 0 |
| Sign-off verdict, release bars | SIGNOFF PASS | @VERDICT@ |

Power is standard-cell power at the typical corner on the routed netlist with
its parasitics, from the testbench's sustained, idle and partial-load runs
(`views/power/`). The macros have a typical view only, so every figure that
rests on their timing or power is an estimate, and glitch power is not
counted.

## What is closed and what is open

@CLOSED@

Open items and known weaknesses:

@OPEN@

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
