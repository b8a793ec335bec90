# Peony-S3D

**Release 1.2, commit 9674e8a: signed off** (runs r23b and r23c; the
figures below come from r23b). Releases 1.0 (d820cda) and 1.1 (4ee5fae) stay in the
table of releases.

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

![routed layout](runs/r23_routed.png)

The routed layout of release 1.2 (run r23b).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), and the design
review findings are in [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/runs.rst).

## Releases

| release | commit | status | setup SS (func, capture / shift) | hold FF | power at the workload / in use (est.) | placed cells | hold buffers |
|---|---|---|---|---|---|---|---|
| 1.0 | d820cda | signed off: `make signoff` from a clean checkout SIGNOFF PASS with every project check (r16), `--release` SIGNOFF PASS (r17) | +26.0 / +251.0 ps | +7.0 ps | 82.5 / 70.93 mW | 90,262 | 4.04% |
| 1.1 | 4ee5fae | signed off: `make signoff` from a clean checkout SIGNOFF PASS with every project check (r22a), `--release` SIGNOFF PASS (r22b) | +73.4 / +312.7 ps | +5.7 ps | 76.20 / 64.25 mW | 76,859 | 2.47% |
| 1.2 | 9674e8a | signed off: `make signoff` from a clean checkout SIGNOFF PASS with every project check (r23b), `--release` SIGNOFF PASS (r23c) | +23.1 / +262.9 ps | +5.8 ps | 76.60 / 64.23 mW | 73,967 | 1.49% |

Release 1.0 is rebuilt from commit d820cda with `make signoff`; its
release notes and run records (r16, r17) stay as they were. Release 1.1
is rebuilt from commit 4ee5fae, and release 1.2 from commit 9674e8a. The
commits after 9674e8a change only the ring unit benches
(`tests/units/ring/`), the power windows of `make power-use`
(`scripts/power.mk`), this file, `doc/`, `runs/` and `signoff/pending`.

## Release 1.2

Release 1.2 mends the handshakes between ring_clk and pclk around resets
and keeps release 1.1's ports, reset bypass, testbench, clocks, modes and
views (run r23):

- a configuration write whose handshake is in progress when a pclk reset
  enters is applied after the reset, to the reset pending copy, and the
  first status word after a pclk reset always reaches the status
  registers. The pclk side's handshake flops now take the ring reset,
  through a synchroniser on pclk, instead of the pclk reset, and the ring
  side ends a write's handshake when it sees the acknowledge
  (specification, Configuration, Resets and RTL freeze);
- ring_rst_n must stay low for 4 pclk cycles as well as 8 ring_clk
  cycles, with both clocks running;
- the node refuses writes for a shorter time: the workload's
  configuration had 70 writes refused and retried, and now has none;
- `tests/units/ring/run.sh` benches the handshakes around resets and
  paused clocks. All 21 of its runs pass, and 16 fail on release 1.1's
  RTL (`RTL_DIR`), among them the lost write and the missing status word;
- `make equivalence-previous` fails on this RTL at the handshake
  registers, as the change means it to (r23a). The rest of the RTL is the
  text that release 1.1 proved equivalent to release 1.0's, and
  `make equivalence-previous` at commit 4ee5fae repeats that proof.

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

## Status

**Release 1.2 is signed off.** `make signoff` from a clean checkout of
9674e8a ended SIGNOFF PASS with every one of the project's checks passing,
and runs/signoff.csv was recorded from it (run r23b); `signoff run
signoff/peony_s3d.toml --release` on that build then ended SIGNOFF PASS
(run r23c). The figures below come from r23b, the flow of 9674e8a at 8
threads.

| target | measured | run |
|---|---|---|
| release 1.2: a configuration write in progress at a pclk reset lands in the reset pending copy, and the first status word after a pclk reset reaches the status registers, each shown by a test that fails before the change | tests/units/ring/run.sh: 21 of 21 runs pass; on release 1.1's RTL 16 fail, among them the lost CONTROL write and the missing status word | r23, unit benches |
| pclk 1.1 GHz at SS, every mode; release 1.1: setup at least +20 ps at SS in func and capture | setup +23.1 ps (func and capture), +262.9 ps (shift) at SS; +224.8 / +640.4 ps at FF (est.) | r23b, sign-off timing |
| hold clean at FF and SS, every mode; release 1.1: at least +5 ps at FF | hold +5.8 ps (FF), +19.8 ps (SS), every mode (est.) | r23b, sign-off timing |
| release 1.1: power in use (0.54 x busy + 0.46 x idle) at least 3% below release 1.0's 70.93 mW | 64.23 mW, 9.4% below (est.) | r23b, make power-use (at 9b5523e) |
| release 1.1: power at the workload not above release 1.0's 82.5 mW | 76.60 mW (est.) | r23b, sign-off power |
| release 1.1: placed standard cells below release 1.0's 90,262 | 73,967 and 14 macros (synthesis 63,179) | r23b, check_vt and scripts/size_breakdown.py |
| release 1.1: hold buffers at most 2.5% of cell area (and under 8%) | 1.49% (2,490 cells) | r23b, check_hold_buffers |
| every clock tree pin within 60 ps, every mode at SS and FF | worst 50.5 ps at SS and 37.8 ps at FF in every mode, 0 pins over | r23b, check_clock_slew |
| shift groups at least 1.0 ns apart, each within 80 ps, SS and FF | 1.134 ns (SS) and 1.185 ns (FF) apart, groups within 33.3 and 18.9 ps | r23b, check_stagger |
| SLVT at most 25% of cells | 4.1% | r23b, check_vt |
| static IR in shift at most 3% | VDD 0.26%, VSS 0.25% at 27.020 mW (est.) | r23b, check_ir_shift |
| scan chains flushed on the routed netlist | 16 chains of 1301 to 1302 cells, 62669 bits, 0 mismatches | r23b, check_scan_shift |
| no control output unknown after reset (four-state) | none unknown, RTL and synthesised netlist | r23b, check_reset_x |
| hand-off views against the layout: LEF abstract, chain description, timing models within 5 ps of flat timing | LEF abstract PASS; chain description PASS; 6 of 6 timing models pass, within 1.2 ps | r23b |
| die area at most 50,480 um2 (outline frozen with the RTL) | 50,461 um2 (249.858 x 201.960 um), unchanged | r23b |
| one pixel per eye per cycle, video in to packed out at most 12 cycles | 0.9945 pairs per cycle, 11 cycles (sign-off bench) | r23b |

Closed: both handshake faults (a write lost at a pclk reset late in its
handshake, and the first status word after a pclk reset that never
arrived), with their tests, the new layout and its sign-off in every
mode; every target above; the hold buffer margin that release 1.1 left
open (2.47%, now 1.49%); and the CI dry run (`bash .ci/run` in a fresh
clone with an empty HOME, 718 s, on d512954, the records of r23b).

Open:

- the ready inputs' setup margin, listed in `signoff/pending`: +23.1 ps
  at SS in r23b (wb_r_ready), now the block's worst func path, with the
  worst internal path at +30.7 ps; r22a had +87.2 ps and r20f +31.1 ps.
  r22 traces the swings to the timing repair's sizing of the input buffer
  and the logic after it, while the hold delay that r13 gives as the
  paths' weakness stands;
- about 3,300 register bits with a synchronous reset keep hold
  multiplexers (the blend and pack stages and other banks that load in
  nearly every workload cycle, and banks under 8 bits), although the
  measured figures say that their idle saving would pay; listed in
  `signoff/pending`;
- with the layout's copies counted, 83 gates (897 bits) save less than
  three times their cost, though each saves more than it costs (r23b);
- three mutants of the RTL survive the testbench (102, 106 and 108 in
  r23b's numbering, the same three lines as r22's 101, 105 and 107),
  within the sign-off bars; the testbench is locked, so no better test
  was added;
- `make equivalence-previous` no longer proves the present RTL as a
  whole: its netlists proof fails at the handshake registers and leaves
  the other points undecided (r23a);
- in the unit bench, the old RTL's status fault shows with two ring_clk
  edges in the pause but not with one, and two changes of the new RTL are
  not caught: a take not held off by pal_we (a margin that a zero-delay
  simulation cannot see) and a ring side that reads the acknowledge
  without its synchroniser (left to the sign-off crossing check) (r23).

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
| `make equivalence-previous` | compares the checkout's RTL with release 1.0's (d820cda), gates read as enables: at commit 4ee5fae it proves them equivalent, and from 9674e8a on it fails at the handshake registers; `make equivalence-previous-selftest` expects a gate that misses a clear to fail |
| `bash tests/units/ring/run.sh` | the ring node and handshake unit benches (part of `make ci`); `RTL_DIR=DIR` runs them on another copy of the RTL |
| `make hold-buffer-paths` | traces each hold buffer of the routed layout to the path that needs it, by end, start, clock nets and scene |
| `make icg-case` | times the gated-flop case of `tests/cases/icg_shift` in each timer |
| `python3 tests/cases/gen_cases.py` | regenerates the bench cases from the reference model |
| `bash tests/bench/run_bench.sh` | runs the twelve bench runs outside sign-off |

The hand-off views are written to `build/flow/views/`; `build/` is never
committed. The integration notes for the SoC are
[doc/integration.rst](doc/integration.rst).
