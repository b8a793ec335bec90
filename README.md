# Peony-S3D

Peony-S3D is the stereo format packer and subtitle depth placer of a 3D TV
SoC. It takes the left and right eye of 3840-pixel video at one pixel per
eye per cycle, measures how near the video lies under up to eight subtitle
or OSD regions with a 48-candidate block-matching disparity estimator,
moves two palette graphics planes in front of it, blends them over each eye
and sends side-by-side or frame-packed lines to display write-back. It is
built for ASAP7 at 1.1 GHz at the slow corner, with 14 SRAM macros and
staggered-clock scan, and signed off as one flat level, `peony_s3d`, in
three modes (func, shift, capture). Being one flat level, its own sign-off
timing is the flat timing.

![routed layout](runs/r13_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), and the design
review findings are in [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/runs.rst).

## Status

**Not signed off at this commit yet.** The last layout signed off from a
clean checkout is that of 4cf1da0 (run r10). Since then the design has
gained register clock gating, the frozen outline as fixed dimensions,
clock and data transition limits in every mode, a post-route ECO stage
and checks of the hand-off views (runs r12 to r14). A clean `make signoff`
of 2d0064f ended SIGNOFF PASS (r14), but it showed that the project's own
timing checks had run without wire parasitics, and with the wires that
layout fails the clock slew limit at SS. Both are fixed at 4920021, whose
clean `make signoff` is run r15. Figures below are those of r13c (the
layout signed off in r14) where they come from sign-off, and of r10
before the gates where the table says so. Figures marked (est.) rest on
the SRAMs' typical-only timing views, derated 10% in the constraints, or
on the SRAM power estimates (specification, Timing budgets and Power grid
and IR drop).

| target | measured | run |
|---|---|---|
| pclk 1.1 GHz at SS, every mode | setup +35.8 ps (func and capture), +250.7 ps (shift), at SS with extracted parasitics (est.) | r14 |
| hold clean at FF and SS, every mode | hold +7.0 ps (FF), +22.0 ps (SS) (est.) | r14 |
| one pixel per eye per cycle (at least 0.99) | 0.9945 pairs per cycle over the workload | r14 |
| video in to packed out at most 12 cycles | 11 cycles | r14 |
| planned size (specification, Size): about 90,000 placed standard cells at CANDIDATES 48 | 89,879 standard cells and 14 macros; the first estimate of about 50,000 left out the QN inverter and hold gate that each register costs in ASAP7 | r13, r14 |
| die area at most 50,480 um2 (outline frozen with the RTL) | 50,461 um2 (249.858 x 201.960 um), utilisation 43.9% | r14 |
| static IR at most 3% at 1.25 x workload power (2.4% at the workload) | passed in sign-off at 81.6 mW (est.) | r14 |
| SLVT at most 25% of cells | 3.1% | r13c, check_vt |
| hold buffers under 8% of cell area | 4.01% | r13c, check_hold_buffers |
| every clock tree pin within 60 ps, every mode at SS and FF | r13c fails at SS (63.7 ps); the layout of 4920021 reads 55.6 ps in func at SS | r14, r15 |
| coverage at least 90% of lines and branches | 99.2% of lines, 98.3% of branches | r14 |

Open:

- the clean `make signoff` of the current commit (r15), with the project's
  checks on extracted wires: shift spacing and spread, shift IR, clock
  slew in every mode, the scan shift simulation and the view checks;
- the ready inputs' setup margin (+34.6 and +47.9 ps against +97.5 ps for
  the DMA inputs), whose cause r13 gives; listed in `signoff/pending`;
- five mutants survive in the bench (within the sign-off bars) for which
  no legal input that shows them was found; r09 gives each with its
  reasoning;
- release 1.0 (hand-off notes are in doc/integration.rst, with figures of
  r10 still to be replaced).

## Using the repository

Needed on the machine: the `signoff` command (the project's sign-off), the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD,
Yosys, Verilator, KLayout and Python 3 with NumPy and pytest. The tools
that run synthesis, layout, four-state simulation and equivalence, with
their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the sign-off function checks (lock, design, bench, coverage, mutants), and the flow through placement with its constraint, layout, floorplan, equivalence and early sign-off checks |
| `bash .ci/run` | installs what the tests use, then `make ci` |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `final` | the flow stages, each redone only when its inputs' content changes; `eco` repairs the routed layout on extracted wires, with any scripted edits in `flow/eco/`, and routes what changed |
| `make views` | the hand-off views: GDS, LEF abstract, netlist, SPEF at SS and FF, a timing model for each mode and corner, each mode's SDC and the chain description, in `build/flow/views/` |
| `make signoff` | the flow to GDS, the bump feed points compared with the configuration, the whole sign-off run (with `SIGNOFF_ARGS=--record` it rewrites runs/signoff.csv), the hand-off views and the project's own checks; about two hours |
| `make bump-points` | rewrites the sign-off configuration's supply feed points from the routed layout |
| `make check-scripts`, `make check-scripts-selftest` | the project's own checks on the routed layout and its views, and each of them seen to fail on its bad input |
| `make icg-case` | times the gated-flop case of `tests/cases/icg_shift` in each timer |
| `python3 tests/cases/gen_cases.py` | regenerates the bench cases from the reference model |
| `bash tests/bench/run_bench.sh` | runs the twelve bench runs outside sign-off |

The hand-off views are written to `build/flow/views/`; `build/` is never
committed. The integration notes for the SoC are
[doc/integration.rst](doc/integration.rst).
