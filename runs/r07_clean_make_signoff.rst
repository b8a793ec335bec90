r07: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of bd77c33 with an
empty build folder: synthesis, the flow to GDS, the feed point comparison,
the whole ``signoff run signoff/peony_s3d.toml -j 6 --record``, the
hand-off views and the project's own checks. The synthesised netlist and the routed DEF
came out identical to r06's (same SHA-256); the GDS files differ and were
not compared further. The sign-off run took 95 minutes, sharing the
machine with the CI run for the same commit.

Verdict: SIGNOFF FAIL, on four checks whose only failing item was a row of
signoff/pending that no longer failed (ir, sdc, constrained and record).
Commit 24624bc removes those rows and adds the runs/signoff.csv that this
run wrote. Every measured item passed::

   PASS lock 2, placement 4, size 2, structure 6, design 14, grid 7, lvs 7,
        equiv 6, crossings 9, electrical 19, parasitics 3, slack 54,
        corners 14, bench 16, coverage 3, macros 11, rtl 6, power 4,
        exceptions 3, clocks 33, routing 6, gatesim 24, drc 3, mutants 2,
        goals 2
   N/A  rebuilt, frozen, antenna, levels, faults
   FAIL ir           pending/drop/VDD, pending/drop/VSS: nothing fails
                     under the pending row (drop 0.89% VDD, 0.75% VSS)
   FAIL constrained  pending/*: nothing fails under the pending row
   FAIL sdc          pending/*: nothing fails under the pending row
   FAIL record       pending/*: nothing fails under the pending row;
                     16 figures written to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (f87a48a)
     - r07 (bd77c33)
   * - setup slack at SS, func and capture
     - +37.9 ps
     - +24.1 ps
   * - setup slack at SS, shift
     - +282.6 ps
     - +271.6 ps
   * - hold slack, worst (FF)
     - +6.5 ps
     - +5.7 ps
   * - static drop at the workload, VDD / VSS
     - 3.21% / 2.78%
     - 0.89% / 0.75%
   * - clock skew, clock slew at typical
     - 28 ps, 28.3 ps
     - 31.6 ps, 25.9 ps
   * - placed standard cells, cell area
     - 93,285, 14,881 um2
     - 92,224, 14,880 um2
   * - power at the workload (typical corner)
     - 82.9 mW
     - 83.0 mW
   * - DRC markers beyond the stock blocks', router violations
     - 0, 0
     - 0, 0
   * - mutants caught, all / control
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20

Worst paths at SS (setup) and FF (hold)::

   func, capture setup  wb_r_ready (input) -> u_pack.advance         +24.1 ps
   shift setup          u_disparity.g_lane[46].u_lane.part_sum[0]
                        -> u_disparity.g_lane[46].u_lane.sad[11]      +271.6 ps
   every mode, hold     u_plane_fetch.u_position.setup_x1[0]
                        -> u_plane_fetch.u_position.setup_default[1][0] +5.7 ps

The worst func path is now the write-back ready input against its 455 ps
budget, where r05's was inside the core; its margin (24 ps) is within the
flow's estimate at the final stage (+22.4 ps).

The project's own checks in the same make run, on the routed layout
(make check-scripts)::

   check_vt: SLVT 2.7% (2470 of 92224 standard cells), at most 25% PASS
   check_hold_buffers: 1.46% of cell area (217.65 of 14880.45 um2) PASS
   check_stagger_ss: spacing 1.125 ns (group 3 to 0), spread 33.3 ps PASS
   check_stagger_ff: spacing 1.187 ns (group 3 to 0), spread 16.8 ps PASS
   check_clock_slew_*: N/A, no SDC sets a clock-path max transition
   check_ir_shift: VDD 0.17% (1.2 mV, 120 feed points), VSS 0.17%
     (1.2 mV, 130 feed points), at most 3.0%; 18.006 mW PASS
   check_scan_shift: 16 chains of 1300 to 1301 cells, 62609 bits
     compared, 0 mismatches PASS
   check_reset_x: 0 samples with unknown control outputs (RTL, netlist) PASS

The shift IR check now reads the same feed points as sign-off. Its figure
fell from 2.09% (r04, one point at each bump of a generated array, on the
old grid) to 0.17%, in proportion to sign-off's func figure at 18 mW
against 83 mW. The whole make run took 121 minutes and exited with an
error only because of the sign-off verdict.

Six mutants survive, the same six as in r05, all within the bars (29 of 30
and 15 of 20 caught):

* rtl/s3d_plane_runs.sv:63, b_shown stuck at 1 in the run join of plane 0
* rtl/s3d_depth_tracker.sv:271, the region 7 test of the default offset
  stuck at 1
* rtl/s3d_plane_dma.sv:128, the reset of the DMA write stage lost
* rtl/s3d_plane_fetch.sv:177, the reader's idle test on frame start stuck
  at 1
* rtl/s3d_ring.sv:299, the held palette colour taken on every cycle
* rtl/s3d_palette.sv:160, the palette queue's valid stuck at 1

Each needs a better test; r09 takes them up.
