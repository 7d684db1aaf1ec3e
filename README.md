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
the south edge in data-flow order (list-0 and list-1 reference banks, the
original, record sides A and B), the logic band above them, fill and
descriptor pins west, result pins east, and APB, clocks and test north.

## Targets and results

The table sets the specification's targets against the measured results of the whole
sign-off run and the project's own checks on commit fa28576 (run 004 in `runs/`).

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +22.2 ps |
| Hold at FF | no violation | hold slack +11.9 ps |
| Scan shift at 100 MHz | met | setup slack +354 ps at SS |
| Throughput, 32x32 bi CU, three iterations | at most 4,626 cycles | 4,586 cycles |
| Cells | about 50,000, at most 100,000 | 40,006 synthesized, 50,063 placed |
| SLVT share of cells | at most 28% | 3.6% |
| Outline | 1.6:1 at 53% starting utilization | 238.8 x 149.3 um, 53.1% at the floorplan |
| Static IR drop | at most 2% per rail | 0.73% |
| Idle standard-cell power | at most 15% of full load | 13.4% (1.639 of 12.216 mW) |
| Partial-load standard-cell power | at most 50% of full load | 19.7% (2.413 of 12.216 mW) |
| Flops behind clock gates | at least 90% | 95.1% |
| Router violations and DRC markers | none | 0 and 0 |
| Sign-off verdict | SIGNOFF PASS | PASS |

Power is standard-cell power at the typical corner on the routed netlist with
its parasitics, from the testbench's sustained, idle and partial-load runs.
The macros have a typical view only, so every figure that rests on their
timing or power is an estimate.

## What is closed and what is open

The whole sign-off run on the routed block gives SIGNOFF PASS ame_top with
28 checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable (run 004, short report excerpts in `runs/004_signoff.rst`). The
project's own checks pass on the same layout: floorplan targets, the shift
through all 16 scan chains, the SLVT share, gated flops, the three power
ratios, the four-state reset simulation and the proof of the placed netlist
against the RTL. The block is flat, so flat timing across a hierarchy does
not apply. The RTL is frozen at this commit's RTL, and the outline is
238.842 x 149.310 um (section 7.1 of the block specification).

Open items and known weaknesses:

- The hand-off views that the Makefile does not build yet: LEF, Liberty at SS
  and FF, and SPEF and SDC copies for integration. The GDS, DEF and netlist
  are built.
- Global routing leaves 44 gcell edges over their adjusted capacity (worst by
  3 tracks, none short of physical tracks), at the channel mouths of the
  macro row; detailed routing ends with no violation
  (`doc/images/ame_top_congestion.png`).
- Idle power is 13.4% of full load against 15%, a margin of 1.6 points. The
  descriptor slot is clocked every cycle while empty, and the macros' clocks
  are not gated; the macros' own clock power (27 mW at idle) lies outside the
  standard-cell target.
- Four mutants of the sign-off draw survive; `doc/verification.rst` gives the
  reason why no bench run reaches each. The rtl check rests 213 of 21,238
  compare points on random cycles, as its note says.
- The four-state reset simulation runs on the RTL only.
- The M7 reservation check reads the obstructions and the supply shapes of the
  routed layout (`make check-routed`); signal wires on M7 are kept off the
  reserved tracks by those obstructions and by the router's own rule check,
  not measured one by one.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | block specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of `ame_top`, one module per file; `rtl/models/` holds simulation models of the macros and the clock gate |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | project tests; `tests/cases/` holds the generated vectors and hand-written inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macro placement, M7 reservation, power grid and stage settings |
| `scripts/` | own checks (floorplan, SLVT share, clock gating) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `views/` | committed hand-off views of the routed block: LEF, Liberty at SS and FF, SDC by mode |
| `tools/` | everything that names the tools: make include, synthesis script, tool notes |

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. `make synth`, `make floorplan` and `make place` build the layout stages
under `build/`, each rerun only when the content of its inputs changes.
`make signoff` runs the sign-off command. `make views` writes the hand-off
views of the routed block and checks them against it (integration notes,
section 6). `tools/README.rst` lists the tools,
their versions and the step each one runs.

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS signs the block off.
