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

![routed layout](runs/r06_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), and the design
review findings are in [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/runs.rst).

## Status

**Signed off at 4cf1da0.** `make signoff` from a clean checkout of
commit 4cf1da0 rebuilt the design from RTL to GDS and ended SIGNOFF PASS
(run r10, signoff 1.6d): every check of the sign-off command passed in
func, shift and capture at SS, TT and FF, and the project's own checks
passed. Later commits change only records, the text of the pending row
and this file.

The RTL is frozen at commit 964cedc (48 candidates, die 249.9 x 202.0 um);
one later change (f87a48a, the reset bypass built from kit cells) answers a
sign-off crossing failure. The floorplan derives the outline from the
netlist, which gives a die of 249.0 x 201.4 um for f87a48a onwards. The
RTL, constraints and flow have not changed since bd77c33 (r06); the whole
sign-off runs of r07, r08 and r10 gave the same figures, and runs/signoff.csv holds r07's
recorded figures. The table gives r10's.

| target | measured | run, commit |
|---|---|---|
| pclk 1.1 GHz at SS, every mode | setup +24.1 ps (func and capture), +271.6 ps (shift), at SS with extracted parasitics | r10, 4cf1da0 |
| hold clean at FF and SS, every mode | hold +5.7 ps (FF), +17.3 ps (SS) | r10, 4cf1da0 |
| one pixel per eye per cycle (at least 0.99) | 0.9945 pairs per cycle over the workload | r10, 4cf1da0 |
| video in to packed out at most 12 cycles | 11 cycles | r10, 4cf1da0 |
| about 50,000 placed instances, CANDIDATES 48 to 80 | **missed**: 92,224 standard cells and 14 macros at 48, the setting nearest the estimate | r10, 4cf1da0 |
| starting utilisation 47% | 47.0% at the floorplan | r06 floorplan check |
| static IR at most 3% at 1.25 x workload power (2.4% at the workload) | VDD 0.89%, VSS 0.75% at the workload | r10, 4cf1da0 |
| SLVT at most 25% of cells | 2.7% | r10, check_vt |
| hold buffers under 8% of cell area | 1.46% | r10, check_hold_buffers |
| shift groups at least 1.0 ns apart, each within 80 ps, SS and FF | 1.125 ns (SS) and 1.187 ns (FF) apart, groups within 33.3 and 16.8 ps | r10, check_stagger |
| static IR in shift at most 3% | VDD 0.17%, VSS 0.17%, on the sign-off feed points | r10, check_ir_shift |
| scan chains flushed on the routed netlist | 16 chains of 1,300 to 1,301 cells, 62,609 bits, no mismatch | r10, check_scan_shift |
| no control output unknown after reset (four-state) | none unknown, RTL and synthesised netlist | r10, check_reset_x |
| keep-out free of cells and M1-M4, pins by side, macros R0/MY, M1-M7 signals | all pass | r06 floorplan check |
| coverage at least 90% of lines and branches | 99.2% of lines, 98.3% of branches | r10, 4cf1da0 |

Closed: the specification, the model and the testbench (bench, coverage
and mutants pass in sign-off), the flow from RTL to GDS with scan groups
and chains, the group clock trees and routing with no router violation,
the power grid (IR drop), the scan ports' budgets in every mode, the hand-off
views, `make signoff` end to end from a clean checkout, and the project's
own checks listed above.

Open:

- the size estimate: about 50,000 placed instances were planned, and
  92,224 standard cells are placed at the smallest accepted candidate
  count (runs r01, r10). The registers with the inverters on their QN
  outputs and the gates that hold their enables take about 50,900 cells
  before any logic; freeing the fractional cell sizes and inferring clock
  gates were tried and not taken (r11). Listed in `signoff/pending`;
- five mutants survive in the bench (within the sign-off bars) for which
  no legal input that shows them was found; r09 gives each with its
  reasoning;
- no SDC sets a clock-path slew limit, so the project's clock slew script
  reports N/A in every mode and corner.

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
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `final` | the flow stages, each redone only when its inputs' content changes |
| `make signoff` | the flow to GDS, the bump feed points compared with the configuration, the whole sign-off run (with `SIGNOFF_ARGS=--record` it rewrites runs/signoff.csv), the hand-off views and the project's own checks; about two hours |
| `make bump-points` | rewrites the sign-off configuration's supply feed points from the routed layout |
| `make check-scripts`, `make check-scripts-selftest` | the project's own checks on the routed layout, and each of them seen to fail on its bad input |
| `python3 tests/cases/gen_cases.py` | regenerates the bench cases from the reference model |
| `bash tests/bench/run_bench.sh` | runs the twelve bench runs outside sign-off |

The hand-off views (GDS, DEF, netlist, chain description) are written to
`build/flow/final/`; `build/` is never committed.
