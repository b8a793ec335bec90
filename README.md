# Peony-S3D

**Release 1.1, commit 4ee5fae: signed off** (runs r22a and r22b; the
figures below come from r22a). Release 1.0 (d820cda) stays in the table
of releases.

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

![routed layout](runs/r22_routed.png)

The routed layout of release 1.1 (run r22a).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), and the design
review findings are in [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/runs.rst).

## Releases

| release | commit | status | setup SS (func, capture / shift) | hold FF | power at the workload / in use (est.) | placed cells | hold buffers |
|---|---|---|---|---|---|---|---|
| 1.0 | d820cda | signed off: `make signoff` from a clean checkout SIGNOFF PASS with every project check (r16), `--release` SIGNOFF PASS (r17) | +26.0 / +251.0 ps | +7.0 ps | 82.5 / 70.93 mW | 90,262 | 4.04% |
| 1.1 | 4ee5fae | signed off: `make signoff` from a clean checkout SIGNOFF PASS with every project check (r22a), `--release` SIGNOFF PASS (r22b) | +73.4 / +312.7 ps | +5.7 ps | 76.20 / 64.25 mW | 76,859 | 2.47% |

Release 1.0 is rebuilt from commit d820cda with `make signoff`; its
release notes and run records (r16, r17) stay as they were. Release 1.1
is rebuilt from commit 4ee5fae; the commits after it change only this
file, `doc/`, `runs/` and `signoff/pending`.

## Release 1.1

Release 1.1 keeps release 1.0's function, ports, reset bypass and
testbench, and changes how the registers are clocked and how the chains
are ordered:

- the register banks with a synchronous reset and an enable that pay for
  a gate have clock gates instanced in their units' RTL (605 gates over
  7,011 bits, at most 16 flops a gate), with release 1.0's 441 inferred
  gates kept; each entry of an array whose entries have gates of their own
  is a register of its own generate block; the RTL freeze was lifted for
  these changes and set again at d9413e5, and `make
  equivalence-previous` proves the new RTL equivalent to release 1.0's
  (specification, Clock gating and RTL freeze);
- after the clock trees the chains are stitched again in the order of
  the trees, so most links between leaves run from a later-clocked flop to
  an earlier-clocked one, and hold repair after the tree stage runs only
  where an end misses its margin (runs r19 and r20); no chain ends on a
  ring flop, and every scan port stays clear of the keep-out (run r21);
- the ECO stage makes a clock tree buffer one drive stronger where its
  routed branch gives a load pin over 56 ps of slew (runs r21 and r22);
- the average power in use, 0.54 x a busy window plus 0.46 x an idle
  window of the workload, is measured by `make power-use` (runs r18, r20,
  r21 and r22).

**Release 1.1 is signed off.** `make signoff` from a clean checkout of
4ee5fae ended SIGNOFF PASS with every one of the project's checks passing,
and runs/signoff.csv was recorded from it (run r22a); `signoff run
signoff/peony_s3d.toml --release` on that build then ended SIGNOFF PASS
(run r22b). The figures below come from r22a, the flow of 4ee5fae at 8
threads.

| target | measured | run |
|---|---|---|
| pclk 1.1 GHz at SS, every mode; release 1.1: setup at least +20 ps at SS in func and capture | setup +73.4 ps (func and capture), +312.7 ps (shift) at SS; +242.9 / +643.0 ps at FF (est.) | r22a, sign-off timing |
| hold clean at FF and SS, every mode; release 1.1: at least +5 ps at FF | hold +5.7 ps (FF), +20.4 ps (SS), every mode (est.) | r22a, sign-off timing |
| release 1.1: power in use (0.54 x busy + 0.46 x idle) at least 3% below release 1.0's 70.93 mW | 64.25 mW, 9.4% below (est.) | r22a, make power-use |
| release 1.1: power at the workload not above release 1.0's 82.5 mW | 76.20 mW (est.) | r22a, sign-off power |
| release 1.1: placed standard cells below release 1.0's 90,262 | 76,859 and 14 macros (synthesis 63,235) | r22a, scripts/size_breakdown.py |
| release 1.1: hold buffers at most 2.5% of cell area (and under 8%) | 2.47% (4,255 cells) | r22a, check_hold_buffers |
| the RTL equivalent to release 1.0's, gates read as enables | three proofs EQUIVALENT, exit 0; a gate missing a clear fails | r21, make equivalence-previous |
| every clock tree pin within 60 ps, every mode at SS and FF | worst 53.6 ps at SS and 38.5 ps at FF in every mode, 0 pins over (r21d before the ECO repair: 62.4 ps, 2 pins over) | r22a, check_clock_slew |
| shift groups at least 1.0 ns apart, each within 80 ps, SS and FF | 1.139 ns (SS) and 1.195 ns (FF) apart, groups within 28.2 and 18.0 ps | r22a, check_stagger |
| SLVT at most 25% of cells | 7.0% | r22a, check_vt |
| static IR in shift at most 3% | VDD 0.20%, VSS 0.21% at 20.429 mW (est.) | r22a, check_ir_shift |
| scan chains flushed on the routed netlist | 16 chains of 1300 to 1301 cells, 62609 bits, 0 mismatches | r22a, check_scan_shift |
| no control output unknown after reset (four-state) | none unknown, RTL and synthesised netlist | r22a, check_reset_x |
| hand-off views against the layout: LEF abstract, chain description, timing models within 5 ps of flat timing | LEF abstract PASS; chain description PASS; 6 of 6 timing models pass, within 0.8 ps | r22a |
| die area at most 50,480 um2 (outline frozen with the RTL) | 50,461 um2 (249.858 x 201.960 um), unchanged | r22a |
| one pixel per eye per cycle, video in to packed out at most 12 cycles | 0.9945 pairs per cycle, 11 cycles (sign-off bench) | r22a |

Closed: every target of release 1.1 above, the clock slew of r21d (the
ECO stage's repair, runs r21e and r22a), and the CI dry run (`bash
.ci/run` in a fresh clone with an empty HOME, 920 s, on 4ee5fae with the
records of r22).

Open:

- the ready inputs' setup margin, listed in `signoff/pending`: +87.2 ps
  in r22a against +31.1 ps in r20f; r22 traces the difference to the
  timing repair's sizing of the input buffer and the logic after it,
  while the hold delay that r13 gives as the paths' weakness stands;
- about 3,300 register bits with a synchronous reset keep hold
  multiplexers (the blend and pack stages and other banks that load in
  nearly every workload cycle, and banks under 8 bits), although the
  measured figures say that their idle saving would pay; listed in
  `signoff/pending`;
- hold buffers are 2.47% of cell area, 0.03 points under the release
  target. r22 traces the rise from r20f's 1.95%: 429 buffers on shift
  paths between the ring and configuration registers that the scan cut
  put in the ring's group, and 243 more behind the video inputs, whose
  flops now lie beside their ports; the SRAM inputs fed from gated flops
  take 1,495 (0.86% of cell area), which r20 traces to the gate's stage
  in the clock path;
- with the layout's copies counted, 76 gates (962 bits) save less than
  three times their cost, though each saves more than it costs (r22a);
- three mutants of the new RTL survive the bench (101, 105, 107, within
  the sign-off bars; r21 and r22 list them); the testbench is locked, so
  no better test was added.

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
| `make signoff` | the flow to GDS, the bump feed points compared with the configuration, the whole sign-off run (with `SIGNOFF_ARGS=--record` it rewrites runs/signoff.csv), the hand-off views and the project's own checks; two to three hours |
| `make bump-points` | rewrites the sign-off configuration's supply feed points from the routed layout |
| `make check-scripts`, `make check-scripts-selftest` | the project's own checks on the routed layout and its views, and each of them seen to fail on its bad input |
| `make power-use` | gate duty on the synthesised netlist, then the power of a busy and an idle window of the workload on the routed layout and the power in use, with each gate's cost and saving; `make power-selftest` shows each of its checks failing on a bad input |
| `make equivalence-previous` | proves the checkout's RTL equivalent to release 1.0's (d820cda), gates read as enables; `make equivalence-previous-selftest` expects a gate that misses a clear to fail |
| `make hold-buffer-paths` | traces each hold buffer of the routed layout to the path that needs it, by end, start, clock nets and scene |
| `make icg-case` | times the gated-flop case of `tests/cases/icg_shift` in each timer |
| `python3 tests/cases/gen_cases.py` | regenerates the bench cases from the reference model |
| `bash tests/bench/run_bench.sh` | runs the twelve bench runs outside sign-off |

The hand-off views are written to `build/flow/views/`; `build/` is never
committed. The integration notes for the SoC are
[doc/integration.rst](doc/integration.rst).
