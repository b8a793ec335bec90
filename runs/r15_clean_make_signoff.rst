r15: make signoff from a clean checkout of 4920021, SIGNOFF PASS
================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 4920021 with an
empty build folder: the layout with the register clock gates (copies by
location with no floor, as r13b), the frozen outline, the transition
limits and the ECO stage, and the project's timing checks on extracted
wires. The flow took about 19 minutes and the sign-off run 97 minutes::

   PASS lock, placement, size, design, structure, grid, equiv, lvs,
        crossings, parasitics, electrical, slack, corners, bench, macros,
        coverage, rtl, power, routing, ir, exceptions, clocks, constrained,
        sdc, gatesim, drc, mutants, goals
   N/A  frozen, antenna, rebuilt, levels, faults, record (16 figures
        written to runs/signoff.csv)
   SIGNOFF PASS peony_s3d: 28 passed

runs/signoff.csv now holds this run's figures.

Before and after
----------------

r10 is the last signed-off layout without register gates. Cell counts
come from scripts/size_breakdown.py on the routed netlist, power from
scripts/power_breakdown.py on sign-off's instance power (the SRAM
remainders of the configuration, 14.86 mW, come on top of the instance
sums and are in the totals). The shift figures of r10 came from the
project's checks before they read wires (run r14), so only r15's are
given.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r15
   * - synthesised cells (sign-off's count)
     - 82,887
     - 73,949
   * - placed standard cells / cell area
     - 92,224 / 14,880 um2
     - 90,262 / 15,060 um2
   * - die, utilisation of what macros and keep-out leave
     - 249.0 x 201.4 um, 47.0%
     - 249.858 x 201.960 um (50,461 um2), 43.9%
   * - clock gates / tree buffers
     - 18 / 833
     - 686 / 1,013
   * - hold buffers, share of cell area
     - 2,694, 1.46%
     - 7,409, 4.04%
   * - power at the workload (est.)
     - 83.0 mW
     - 82.5 mW
   * - of the instances: clock network / registers
     - 13.05 / 30.07 mW
     - 17.51 / 24.87 mW
   * - setup at SS, func and capture / shift (est.)
     - +24.1 / +271.6 ps
     - +26.0 / +251.0 ps
   * - setup at FF, func and capture / shift (est.)
     - +209.4 / +643.4 ps
     - +226.3 / +639.8 ps
   * - hold at FF / SS, every mode (est.)
     - +5.7 / +17.3 ps
     - +7.0 / +21.2 ps
   * - static IR at the workload, VDD / VSS (est.)
     - 0.89% / 0.75%
     - 0.84% / 0.73%
   * - clock slew at register pins, TT (sign-off, bar 60 ps)
     - not recorded
     - 36.1 ps
   * - SLVT share
     - 2.7%
     - 4.0%

The worst func path at SS is inside the estimator (u_disparity lane 37,
+26.0 ps); the next is wb_l_ready to u_pack.out_valid[0] (+33.1 ps),
which stays open in signoff/pending with its cause (run r13).

Shift clocks and shift IR
-------------------------

From the project's checks on the routed layout, with extracted wires.
Arrivals are of the rising shift clock at the scan flops' clock pins, in
ps from the first edge of scan_clk; mean is the mean of the late
arrivals, and spread the range of late arrivals in the group.

.. list-table::
   :header-rows: 1

   * - corner, group
     - flops
     - earliest
     - mean
     - latest
     - spread
   * - SS, 0
     - 5,206
     - 372.7
     - 455.1
     - 468.4
     - 22.5
   * - SS, 1
     - 5,204
     - 1,627.0
     - 1,712.4
     - 1,726.1
     - 26.3
   * - SS, 2
     - 5,204
     - 2,875.6
     - 2,958.6
     - 2,968.0
     - 21.1
   * - SS, 3
     - 5,205
     - 4,131.7
     - 4,212.4
     - 4,221.8
     - 17.6
   * - FF, 0
     - 5,206
     - 202.3
     - 243.3
     - 253.1
     - 14.5
   * - FF, 1
     - 5,204
     - 1,458.4
     - 1,501.7
     - 1,509.7
     - 13.6
   * - FF, 2
     - 5,204
     - 2,705.1
     - 2,747.6
     - 2,752.0
     - 11.3
   * - FF, 3
     - 5,205
     - 3,955.5
     - 3,995.5
     - 4,002.1
     - 11.6

Spacing, the earliest arrival of a group against the latest of the group
before (group 3 to group 0 across the 5 ns period), at SS: 1.159, 1.150,
1.164 and 1.151 ns for 0 to 1, 1 to 2, 2 to 3 and 3 to 0; at FF: 1.205,
1.195, 1.203 and 1.200 ns. The limit is 1.0 ns.

Project checks
--------------

The hand-off views and every project check then ran in the same make,
each with its result line below, and make exited 0 after 166 minutes::

   check_vt: SLVT 4.0% (3647 of 90262 standard cells), at most 25%; RVT 89.1%, LVT 6.8%, SLVT 4.0%; 114887 tap, fill, decap and macro instances not counted PASS
   check_hold_buffers: 4.04% of cell area (608.76 of 15059.61 um2) in 7409 instances named hold[0-9]* (BUFx2_ASAP7_75t_R 5055, BUFx4_ASAP7_75t_R 2354), under 8% PASS
   check_stagger_ss: flops per group 5206/5204/5204/5205, spacing 1.150 ns (group 1 to 2), at least 1.0, spread 26.3 ps (group 1), at most 80, wires extracted PASS
   check_stagger_ff: flops per group 5206/5204/5204/5205, spacing 1.195 ns (group 1 to 2), at least 1.0, spread 14.5 ps (group 0), at most 80, wires extracted PASS
   check_clock_slew_func_ss: 24237 clock tree pins, worst 55.6 ps at clockgate$_335/CLK, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_func_ff: 24237 clock tree pins, worst 38.0 ps at clockgate$_228_copy1/CLK, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ss: 24253 clock tree pins, worst 55.6 ps at clockgate$_335/CLK, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ff: 24253 clock tree pins, worst 38.0 ps at clockgate$_228_copy1/CLK, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ss: 24237 clock tree pins, worst 55.6 ps at clockgate$_335/CLK, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ff: 24237 clock tree pins, worst 38.0 ps at clockgate$_228_copy1/CLK, limit 60.0 ps, 0 over, wires extracted PASS
   check_ir_shift: VDD 0.20% (1.4 mV, 120 feed points), VSS 0.20% (1.4 mV, 130 feed points), at most 3.0%; 20.838 mW with 20819 flop outputs at 0.5 toggles a shift cycle and 14 SRAMs at +0.2 mW, wires extracted; feed points from peony_s3d.feeds.txt, each within 0.0 um of a strap PASS
   check_scan_shift: 16 chains of 1300 to 1301 cells, 62609 bits compared, 0 mismatches, 16699 of 20815 cells captured with 0 errors and 0 unknown, 0 scan_phase errors PASS
   check_reset_x: both resets held 8 cycles of their clocks, 200 samples over 200 pclk cycles after them, 0 with unknown control outputs PASS
   check_lef_abstract: 335 pins, 249.858 x 201.960 um, obstructions on 9 of 9 routing layers, keep-out 199.886-249.858 x 0.000-40.392 um open on M1-M4, 0 differences PASS
   check_timing_models_func_ss: 333 ports, 1288 arcs, largest difference +0.6 ps (scan_out[9] max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_shift_ss: 333 ports, 1314 arcs, largest difference +0.7 ps (wb_r_valid max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_capture_ss: 333 ports, 1298 arcs, largest difference +0.6 ps (scan_out[9] max fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_func_ff: 333 ports, 1288 arcs, largest difference +0.5 ps (scan_out[8] max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_shift_ff: 333 ports, 1314 arcs, largest difference +0.5 ps (scan_out[5] max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_capture_ff: 333 ports, 1298 arcs, largest difference +0.5 ps (scan_out[8] max fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_chain_description: 16 chains, 20815 cells, 14 non-scan flops, 0 differences PASS

``bash .ci/run`` in a fresh clone of 2d21d90 (the commit that first adds
this record), with an empty HOME and no lock folder beside the checkout,
ran ``make ci`` to the end and exited 0 after 941 s (15.7 minutes, while
the project checks of this run shared the machine), against 25 minutes
in r10.
