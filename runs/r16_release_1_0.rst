r16 and r17: release 1.0, make signoff and the release bars on d820cda
======================================================================

r16 is ``make signoff`` in a fresh clone of d820cda with an empty build
folder and ``THREADS=8``. d820cda holds the integration notes, the checks
of the hand-off views and the shift record of r15, and its design, flow
and constraints are those of 4920021 (r15). r17 is ``signoff run
signoff/peony_s3d.toml -j 6 --release`` on r16's build, started once
r16's sign-off run had ended, while r16's views and project checks ran.

r16 gave the same placed and routed layout as r15: the final netlist and
DEF are equal byte for byte, and the GDS differs only in the write time
held in its structure records. Every figure of the sign-off run equals
r15's, so the record check passed against runs/signoff.csv (18 of 18),
which was not rewritten.

Stage times
-----------

From the clean checkout, with the machine otherwise idle until the
release run began. Each stage's time runs from its input list to its
last output.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 18 s
   * - floorplan and power grid
     - 4 s
   * - placement
     - 29 s
   * - scan swap and chain stitching
     - 6 s
   * - clock trees
     - 168 s
   * - global route and repair
     - 158 s
   * - detailed route
     - 11 s
   * - post-route ECO (extract, repair, incremental route)
     - 108 s
   * - final stage, GDS and picture
     - 131 s
   * - flow in all (17:33 to 17:43)
     - 10.6 minutes
   * - sign-off run (r16)
     - 6,781 s (113 minutes)
   * - views and project checks
     - 52.5 minutes (19:36 to 20:29, sharing the machine with r17)
   * - make signoff in all
     - 10,571 s (176 minutes), exit 0
   * - release run (r17)
     - 6,083 s (101 minutes), exit 0

r16: the sign-off run
---------------------

::

   PASS  lock, placement, size, structure, grid, design, crossings, lvs,
         equiv, bench, coverage, parasitics, electrical, slack, corners,
         power, rtl, ir, routing, macros, exceptions, clocks, constrained,
         sdc, gatesim, drc, mutants, goals, record (18 of 18 items)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS peony_s3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

r17: the release bars
---------------------

The release run applies the same checks with nothing allowed open, and
its report is marked as a release (``"release": true`` in report.json).
It ran every check that r16 ran, with the same figures (only the RTL
simulation time differs)::

   PASS  lock, design, size, placement, structure, grid, lvs, crossings,
         equiv, bench, parasitics, electrical, slack, corners, coverage,
         rtl, macros, routing, power, ir, exceptions, clocks, constrained,
         sdc, gatesim, drc, mutants, goals, record (18 of 18 items)
   N/A   frozen, rebuilt, antenna, levels, faults (as in r16)
   SIGNOFF PASS peony_s3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two rows of signoff/pending are the project's own keys (the ready
inputs' margin and the ungated register banks with a synchronous reset),
which no check of the command judges. They stay open. No project-specific fault is configured, so the faults
check had nothing to plant.

Figures
-------

From r16's sign-off report, the same as r15's.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
   * - setup at SS, func and capture / shift (est.)
     - +26.0 / +251.0 ps
   * - setup at FF, func and capture / shift (est.)
     - +226.3 / +639.8 ps
   * - hold at FF / SS, every mode (est.)
     - +7.0 / +21.2 ps
   * - bench: pairs per cycle, latency
     - 0.9945, 11 cycles
   * - coverage, lines / branches
     - 99.2% / 98.3%
   * - mutants killed, all / control
     - 96.7% / 80.0%
   * - synthesised cells, placed standard cells, cell area
     - 73,949, 90,262 (+14 macros), 15,060 um2
   * - die
     - 249.858 x 201.960 um (50,461 um2)
   * - power at the workload (est.)
     - 82.5 mW
   * - static IR at the workload, VDD (est.)
     - 0.84%
   * - clock slew at register pins, TT
     - 36.1 ps
   * - DRC violations, router violations
     - 0, 0

Shift clocks and shift IR
-------------------------

From the project's checks on r16's routed layout, with extracted wires.
Arrivals are of the rising shift clock at the scan flops' clock pins, in
ps from the first edge of scan_clk. Mean is the mean of the late
arrivals, and spread is the range of late arrivals in the group.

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
1.164 and 1.151 ns for 0 to 1, 1 to 2, 2 to 3 and 3 to 0. At FF: 1.205,
1.195, 1.203 and 1.200 ns. The limit is 1.0 ns.

The shift IR check assumed 20.8 mW: half of the 20,819 flop outputs
toggling each shift cycle, and 0.2 mW for each of the 14 SRAMs (est.).
It read VDD 0.20% (1.4 mV) from 120 feed points and VSS 0.20% (1.4 mV)
from 130, against the limit of 3%.

Project checks
--------------

The result line of each project check in r16::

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
   check_reset_x (RTL): both resets held 8 cycles of their clocks, 200 samples over 200 pclk cycles after them, 0 with unknown control outputs PASS
   check_reset_x (netlist): both resets held 8 cycles of their clocks, 200 samples over 200 pclk cycles after them, 0 with unknown control outputs PASS
   check_lef_abstract: 335 pins, 249.858 x 201.960 um, obstructions on 9 of 9 routing layers, keep-out 199.886-249.858 x 0.000-40.392 um open on M1-M4, 0 differences PASS
   check_timing_models_func_ss: 333 ports, 1288 arcs, largest difference +0.6 ps (scan_out[9] max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_shift_ss: 333 ports, 1314 arcs, largest difference +0.7 ps (wb_r_valid max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_capture_ss: 333 ports, 1298 arcs, largest difference +0.6 ps (scan_out[9] max fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_func_ff: 333 ports, 1288 arcs, largest difference +0.5 ps (scan_out[8] max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_shift_ff: 333 ports, 1314 arcs, largest difference +0.5 ps (scan_out[5] max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_capture_ff: 333 ports, 1298 arcs, largest difference +0.5 ps (scan_out[8] max fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_chain_description: 16 chains, 20815 cells, 14 non-scan flops, 0 differences PASS

``bash .ci/run`` in a fresh clone of b0f4537, the commit that heads the
README as release 1.0, with an empty HOME and no lock folder beside the
checkout, ran ``make ci`` to the end and exited 0 after 1,040 s
(17.3 minutes).
