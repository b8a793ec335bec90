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

![routed layout](runs/r15_routed.png)

The routed layout (r15; r16 rebuilt the same DEF).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), and the design
review findings are in [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/runs.rst).

## Release 1.0

**Release 1.0 is signed off.** It is built from commit d820cda.
`make signoff` from a clean checkout of that commit rebuilt the design
from RTL to GDS, ended SIGNOFF PASS and passed every project check (run
r16, signoff 1.6d). `signoff run signoff/peony_s3d.toml --release` on
that build then ended SIGNOFF PASS as well, with 29 checks passed and
none open (run r17). r16 gave the same netlist, layout and figures as
r15, the earlier clean run of 4920021, and runs/signoff.csv holds them.
The commits after d820cda change only this file, `doc/` and `runs/`. What
1.0 contains, how to build its hand-off views and its known limits are in
the [release notes](doc/release_notes.rst). `bash .ci/run` in a fresh
clone of b0f4537 with an empty HOME passed in 17.3 minutes.

The RTL is frozen at commit 964cedc (48 candidates); one later change
(f87a48a, the reset bypass built from kit cells) answers a sign-off
crossing failure. The layout has register clock gating (441 gates
inferred by synthesis, 227 copies made by location), the outline frozen
with the RTL as fixed dimensions, clock and data transition limits in
every mode, a post-route ECO stage and checked hand-off views. Figures
marked (est.) rest on the SRAMs' typical-only timing views, derated 10%
in the constraints, or on the SRAM power estimates (specification,
Timing budgets and Power grid and IR drop).

| target | measured | run |
|---|---|---|
| pclk 1.1 GHz at SS, every mode | setup +26.0 ps (func and capture), +251.0 ps (shift), at SS with extracted parasitics (est.) | r16 |
| hold clean at FF and SS, every mode | hold +7.0 ps (FF), +21.2 ps (SS) (est.) | r16 |
| one pixel per eye per cycle (at least 0.99) | 0.9945 pairs per cycle over the workload | r16 |
| video in to packed out at most 12 cycles | 11 cycles | r16 |
| planned size (specification, Size): about 90,000 placed standard cells at CANDIDATES 48 | 90,262 standard cells and 14 macros (synthesis 73,949); the first estimate of about 50,000 left out the QN inverter and hold gate that each register costs in ASAP7 | r16 |
| die area at most 50,480 um2 (outline frozen with the RTL) | 50,461 um2 (249.858 x 201.960 um), utilisation 43.9% | r16 |
| static IR at most 3% at 1.25 x workload power (2.4% at the workload) | VDD 0.84%, VSS 0.73% at 82.5 mW (est.) | r16 |
| clock slew at register pins, sign-off's bar of 60 ps at TT | 36.1 ps | r16 |
| every clock tree pin within 60 ps (constraints), every mode at SS and FF | 55.6 ps (SS), 38.0 ps (FF), every mode | r16, check_clock_slew |
| static IR in shift at most 3% | VDD 0.20%, VSS 0.20% at 20.8 mW (est.) | r16, check_ir_shift |
| scan chains flushed on the routed netlist | 16 chains of 1,300 to 1,301 cells, 62,609 bits, no mismatch | r16, check_scan_shift |
| no control output unknown after reset (four-state) | none unknown, RTL and synthesised netlist | r16, check_reset_x |
| hand-off views against the layout: LEF abstract, chain description, timing models within 5 ps of flat timing | all pass; models within 0.7 ps | r16 |
| SLVT at most 25% of cells | 4.0% | r16, check_vt |
| hold buffers under 8% of cell area | 4.04% | r16, check_hold_buffers |
| shift groups at least 1.0 ns apart, each within 80 ps, SS and FF | 1.150 ns (SS) and 1.195 ns (FF) apart, groups within 26.3 and 14.5 ps | r16, check_stagger |
| coverage at least 90% of lines and branches | 99.2% of lines, 98.3% of branches | r16 |

Open:

- the ready inputs' setup margin (+33.1 ps for wb_l_ready against about
  +97 ps for the DMA inputs), whose cause r13 gives; listed in
  `signoff/pending`;
- the 10,345 register bits with a synchronous reset and an enable are not
  clock gated, because synthesis gates no enable that reads a top-level
  input behind the clock muxes (r12); listed in `signoff/pending`;
- hold buffers rose from 1.46% to 4.04% of cell area with the gates
  (r13 gives where they go; the cause is not fully found);
- five mutants survive in the bench (within the sign-off bars) for which
  no legal input that shows them was found; r09 gives each with its
  reasoning.

No check of the sign-off command judges these items, so release 1.0 is
signed off with them open.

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
