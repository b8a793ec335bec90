r22: release 1.1, make signoff from a clean checkout and the release bars on 4ee5fae
===================================================================================

r22a is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of 4ee5fae with an empty build folder. 4ee5fae holds the ECO stage's
clock slew repair (3090c1a, run r21e) and the records of r21; its RTL,
constraints and flow before the ECO stage are those of b64a601 (r21d).
r22b is ``signoff run signoff/peony_s3d.toml -j 6 --release --out
build/signoff/release`` on r22a's build, started once r22a's sign-off run
had ended, while r22a's views and project checks ran.

r22a: make signoff from a clean checkout
----------------------------------------

The flow took 17 minutes (13:30 to 13:47), sharing the machine with a CI
dry run. Up to the ECO stage it gave r21d's layout: the same synthesis
(63,235 cells), scan cut (x 122.8 um, west y 90.2 um, east y 72.8 um),
chain lengths, hold buffers (4,255) and routing (136 gcell edges over
their adjusted capacity at global routing, none full; 0 violations after
detailed routing). The ECO stage's clock slew repair then resized the two
branch drivers that r21e resized:

.. code-block:: text

   eco: clkbuf_5_15__f__022861_ drives 61.0 ps of slew, now BUFx16f_ASAP7_75t_R
   eco: clkbuf_5_16__f__022861_ drives 66.7 ps of slew, now BUFx16f_ASAP7_75t_R
   eco: 2 tree buffers made stronger for slew
   hold repair: worst hold slack 5.82 ps before it
   eco: 0 cells added, 2 resized, 0 removed, 3 nets routed again

The flow's own timing after it: setup +75.5 ps at SS and hold +5.8 ps at
FF in func and capture, setup +305.3 ps at SS in shift.

The sign-off run ended SIGNOFF PASS after 7,086 s (13:48 to 15:46),
sharing the machine with the end of the CI dry run, ``make
hold-buffer-paths`` and ``make power-use`` on the same build, and the
timing probes of the traces below on older builds:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 486 s
   PASS  crossings    9 of 9 items passed, 667 s
   PASS  equiv        6 of 6 items passed, 756 s
   PASS  electrical   19 of 19 items passed, 1414 s
   PASS  slack        54 of 54 items passed, 1425 s
   PASS  bench        16 of 16 items passed, 2812 s
   PASS  coverage     3 of 3 items passed, 3049 s
   PASS  rtl          6 of 6 items passed, 4059 s
   PASS  clocks       33 of 33 items passed, 4859 s
   PASS  power        4 of 4 items passed, 5435 s
   PASS  ir           2 of 2 items passed, 5812 s
   PASS  gatesim      24 of 24 items passed, 6311 s
   PASS  drc          3 of 3 items passed, 6514 s
   PASS  mutants      2 of 2 items passed, 7086 s
           note: survivor 101 (control): rtl/s3d_plane_fetch.sv:109: 'state == READER_IDLE' stuck at 1, in the logic of u_plane_fetch.u_position.frame_start
           note: survivor 105 (control): rtl/s3d_plane_runs.sv:161: u_plane_fetch.g_runs[0].u_runs.second_valid stuck at 1 in 'first_valid | second_valid', in the logic of u_plane_fetch.g_runs[0].u_runs.g_entry[3].first_here
           note: survivor 107 (control): rtl/s3d_palette.sv:157: 'count_next != '0' stuck at 1, in the logic of u_palette.plane_valid
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=2.0032e+05 bench_pixels_per_cycle=0.9945 bench_latency_cycles=11 synth_cells=63221 die_area_um2=50461 core_area_um2=48528 cell_area_um2=14406 wire_length_um=7.1325e+05 power_mw=76.197 period_ns=0.909 setup_slack_ns=0.073446 hold_slack_ns=0.005707 timed_endpoints=1.3355e+05 exceptions=31 excepted_endpoints=49992 max_delays_ns=5.909
   SIGNOFF PASS peony_s3d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines not shown (lock, size, placement, structure, design, grid,
macros, parasitics, corners, exceptions, constrained, sdc, routing, goals)
passed as well. runs/signoff.csv is the file that this run wrote.

The project's checks that ``make signoff`` ran after the sign-off run and
the views, on the same build (lines longer than 260 characters are cut):

.. code-block:: text

   check_vt: SLVT 7.0% (5410 of 76859 standard cells), at most 25%; RVT 84.7%, LVT 8.3%, SLVT 7.0%; 105585 tap, fill, decap and macro instances not counted PASS
   check_hold_buffers: 2.47% of cell area (355.56 of 14406.06 um2) in 4255 instances named hold[0-9]* (BUFx2_ASAP7_75t_R 2699, BUFx4_ASAP7_75t_R 1556), under 8% PASS
   check_stagger_ss: flops per group 5206/5204/5204/5205, spacing 1.139 ns (group 0 to 1), at least 1.0, spread 28.2 ps (group 2), at most 80, wires extracted PASS
   check_stagger_ff: flops per group 5206/5204/5204/5205, spacing 1.195 ns (group 0 to 1), at least 1.0, spread 18.0 ps (group 1), at most 80, wires extracted PASS
   check_clock_slew_func_ss: 25975 clock tree pins, worst 53.6 ps at clkbuf_leaf_105__022861_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_func_ff: 25975 clock tree pins, worst 38.5 ps at clkbuf_leaf_105__022861_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ss: 25991 clock tree pins, worst 53.6 ps at clkbuf_leaf_105__022861_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ff: 25991 clock tree pins, worst 38.5 ps at clkbuf_leaf_105__022861_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ss: 25975 clock tree pins, worst 53.6 ps at clkbuf_leaf_105__022861_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ff: 25975 clock tree pins, worst 38.5 ps at clkbuf_leaf_105__022861_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_ir_shift: VDD 0.20% (1.4 mV, 120 feed points), VSS 0.21% (1.5 mV, 130 feed points), at most 3.0%; 20.429 mW with 20819 flop outputs at 0.5 toggles a shift cycle and 14 SRAMs at +0.2 mW, wires extracted; feed points from peony_s3d.feeds.txt, each withi...
   check_scan_shift: 16 chains of 1300 to 1301 cells, 62609 bits compared, 0 mismatches, 10144 of 20815 cells captured with 0 errors and 0 unknown, 0 scan_phase errors PASS
   check_reset_x: both resets held 8 cycles of their clocks, 200 samples over 200 pclk cycles after them, 0 with unknown control outputs PASS
   check_lef_abstract: 335 pins, 249.858 x 201.960 um, obstructions on 9 of 9 routing layers, keep-out 199.886-249.858 x 0.000-40.392 um open on M1-M4, 0 differences PASS
   check_timing_models_func_ss: 333 ports, 1288 arcs, largest difference +0.7 ps (scan_out[8] max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_shift_ss: 333 ports, 1314 arcs, largest difference +0.8 ps (scan_out[8] max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_capture_ss: 333 ports, 1298 arcs, largest difference +0.7 ps (scan_out[8] max fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_func_ff: 333 ports, 1288 arcs, largest difference +0.4 ps (wb_r_data[1] max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_shift_ff: 333 ports, 1314 arcs, largest difference +0.5 ps (wb_r_data[1] max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_capture_ff: 333 ports, 1298 arcs, largest difference +0.4 ps (wb_r_data[1] max fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_chain_description: 16 chains, 20815 cells, 14 non-scan flops, 0 differences PASS

check_reset_x printed the same line for the RTL and for the synthesised
netlist; it stands once above. ``make signoff`` ended at 16:40 with no
failing target, 3 hours 10 minutes after it began.

r22b: the release bars on r22a's build
--------------------------------------

``signoff run signoff/peony_s3d.toml -j 6 --release --out
build/signoff/release`` on r22a's build, from 15:53 to 17:44 (6,614 s),
sharing the machine with r22a's views and project checks until 16:40 and
with a CI dry run from 16:58. It ended SIGNOFF PASS, and its record check
compared its figures with the runs/signoff.csv that r22a wrote:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 673 s
   PASS  crossings    9 of 9 items passed, 698 s
   PASS  equiv        6 of 6 items passed, 1313 s
   PASS  slack        54 of 54 items passed, 1675 s
   PASS  bench        16 of 16 items passed, 2934 s
   PASS  power        4 of 4 items passed, 3875 s
   PASS  ir           2 of 2 items passed, 4362 s
   PASS  clocks       33 of 33 items passed, 4814 s
   PASS  gatesim      24 of 24 items passed, 5814 s
   PASS  drc          3 of 3 items passed, 6177 s
   PASS  mutants      2 of 2 items passed, 6614 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 101 (control): rtl/s3d_plane_fetch.sv:109: 'state == READER_IDLE' stuck at 1, in the logic of u_plane_fetch.u_position.frame_start
           note: survivor 105 (control): rtl/s3d_plane_runs.sv:161: u_plane_fetch.g_runs[0].u_runs.second_valid stuck at 1 in 'first_valid | second_valid', in the logic of u_plane_fetch.g_runs[0].u_runs.g_entry[3].first_here
           note: survivor 107 (control): rtl/s3d_palette.sv:157: 'count_next != '0' stuck at 1, in the logic of u_palette.plane_valid
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peony_s3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines not shown (lock, placement, size, structure, grid, design,
parasitics, electrical, corners, coverage, rtl, macros, routing,
exceptions, constrained, sdc, goals) passed as well. The same three
mutants survive as in r22a, within the release bars.

Timing at sign-off
------------------

In ps, from r22a's sign-off run:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - r21d SS setup / FF hold
     - release 1.0 SS setup / FF hold
   * - func
     - +73.4
     - +20.4
     - +242.9
     - +5.7
     - +74.2 / +5.7
     - +26.0 / +7.0
   * - capture
     - +73.4
     - +20.4
     - +242.9
     - +5.7
     - +74.2 / +5.7
     - +26.0 / +7.0
   * - shift
     - +312.7
     - +20.4
     - +643.0
     - +5.7
     - +313.8 / +5.7
     - +251.0 / +7.0

The worst func path at SS is the scan input budget into the estimator's
window (scan_in[6] to u_disparity.u_window.shadow[2][54][0], +73.4 ps), as
in r21d; the ready inputs follow at +87.2 ps (wb_r_ready to
u_pack.out_valid[1]) and +88.3 ps (wb_l_ready). Setup moved by 0.8 ps
from r21d with the two resized branch drivers.

The layout against release 1.0 and r21d
---------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r16)
     - r21d
     - r22a
   * - synthesised cells
     - 73,949
     - 63,235
     - 63,235
   * - placed standard cells (scripts/size_breakdown.py)
     - 90,262
     - 76,859
     - 76,859
   * - gates and copies in the layout, wrappers' gates included
     - 686
     - 1,449 (385 copies)
     - 1,449 (385 copies)
   * - clock tree cells
     - 1,013
     - 1,119
     - 1,119
   * - hold buffers (share of cell area)
     - 7,409 (4.04%)
     - 4,255 (2.47%)
     - 4,255 (2.47%)
   * - cell area (sign-off)
     - 15,060 um2
     - 14,406 um2
     - 14,406 um2
   * - SLVT share of cells
     - 4.0%
     - 7.0%
     - 7.0%
   * - clock slew at clock tree pins, SS / FF (limit 60 ps)
     - 55.6 / 38.0 ps
     - 62.4 / 41.9 ps (2 pins over at SS)
     - 53.6 / 38.5 ps
   * - shift groups' least spacing, SS / FF
     - 1.150 / 1.195 ns
     - 1.139 / 1.194 ns
     - 1.139 / 1.195 ns
   * - largest spread in a group, SS / FF
     - 26.3 / 14.5 ps
     - 28.2 / 18.7 ps
     - 28.2 / 18.0 ps
   * - static IR in shift, VDD / VSS
     - see r16
     - 0.20 / 0.21%
     - 0.20 / 0.21%

Shift clock arrivals by group, from check_stagger on r22a (spacing is to
the next group, group 3 to group 0 across the cycle):

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - SS mean / spread
     - SS spacing
     - FF mean / spread
     - FF spacing
   * - 0
     - 5,206
     - 489.1 / 23.6 ps
     - 1.139 ns
     - 261.1 / 15.3 ps
     - 1.195 ns
   * - 1
     - 5,204
     - 1729.3 / 25.8 ps
     - 1.157 ns
     - 1509.8 / 18.0 ps
     - 1.201 ns
   * - 2
     - 5,204
     - 2985.9 / 28.2 ps
     - 1.158 ns
     - 2766.0 / 16.3 ps
     - 1.196 ns
   * - 3
     - 5,205
     - 4242.7 / 13.2 ps
     - 1.152 ns
     - 4012.1 / 9.4 ps
     - 1.199 ns

``make hold-buffer-paths`` on r22a's build gave the same counts by end,
start and clock nets as r21d (run r21): 1,495 buffers before SRAM inputs
fed from gated flops, 1,322 on functional paths between gated leaves,
1,111 behind input ports, 182 between ungated leaves, 131 on scan links
and 13 before output ports.

Power in use
------------

``make power-use`` on r22a's build, with the sign-off run's typical-corner
SPEF (POWER_PARASITICS), as r18, r20 and r21 did. All figures are
estimates, since they rest on the SRAMs' typical-only views and power
estimates.

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.0 (r16 layout, r18)
     - r21d
     - r22a
     - r22a against 1.0
   * - workload, sign-off: total
     - 82.55
     - 76.19
     - 76.20
     - -7.7%
   * - workload, sign-off: clock network / registers
     - 17.51 / 24.87
     - 19.91 / 16.70
     - 19.92 / 16.70
     -
   * - busy window: total
     - 86.26
     - 79.86
     - 79.86
     - -7.4%
   * - busy window: clock network / registers
     - 17.76 / 26.12
     - 20.16 / 17.97
     - 20.17 / 17.97
     -
   * - idle window: total
     - 52.95
     - 45.93
     - 45.93
     - -13.3%
   * - idle window: clock network / registers
     - 15.83 / 19.46
     - 18.07 / 10.20
     - 18.07 / 10.20
     -
   * - in use, 0.54 x busy + 0.46 x idle
     - 70.93
     - 64.25
     - 64.25
     - -9.4%

0.88% of pins had no traced activity in either window. A gate or copy
costs 1.77 uW in the busy window and 1.75 uW in idle, a gated bit saves
1.71 uW at zero duty, and all 1,046 register gates save more than they
cost with their copies counted (20.53 mW against 2.52 mW); 76 of them
(962 bits, 26 instanced) save less than three times their cost, as in
r21d.

Why r21's layouts need more hold buffers than r20f
--------------------------------------------------

``make hold-buffer-paths`` writes each hold buffer with its worst path's
start, end and scene. Read against r20f's trace by unit and scene, the
4,255 hold buffers of r21d (r22a's are the same 4,255) against r20f's
3,422 differ in three places:

.. list-table::
   :header-rows: 1

   * - paths
     - scene
     - r20f
     - r21d
   * - u_config to u_ring and u_ring to u_config (functional inputs)
     - shift, FF
     - 0
     - 429
   * - vin_l_data and vin_r_data to u_video_in
     - func, SS
     - 66
     - 309
   * - u_config to u_config
     - func, FF
     - 47
     - 203
   * - all others
     -
     - 3,309
     - 3,314

The first is the scan grouping. In shift every ring flop takes group 3's
shift clock, so the functional paths between the ring and the
configuration registers, which cross between ring_clk and pclk in func
and capture, are timed in shift as paths of one clock (shift_clk3)
wherever both ends lie in group 3. A path between two groups has a whole
group spacing (1.25 ns) of hold margin. The groups are cut by location
once the flops are placed (specification, Scan), and r21's layouts put
the east cut at 72.8 um against r20f's 66.4 um: 518 of u_config's flops
fall in group 3 in r21d, none in r20f, and 196 of the 200 configuration
flops on those 429 buffers' paths were in group 2 in r20f. The shift
paths into a flop's functional input carry no data while scan_en is high,
but sign-off times them, so the flow repairs them.

The second is the wire from the video ports. Both layouts were timed
again at SS with sign-off's parasitics and the func constraints (a probe
outside the repository, with the project's check loader). In r20f the
worst bits behind vin_l_data and vin_r_data reached their flops through
35 ps of port wire and an 81 ps slew buffer, and held +50 to +61 ps with
no hold buffer or with three. In r21d the input flops lie beside their
ports (2 ps of wire, a 22 ps input buffer), and each of the worst bits
carries five hold buffers (about 120 ps), with +72 ps left at SS. Their
flops take pclk 77 ps after the budgets' reference, against 57 to 69 ps
in r20f. Why the flow's hold repair left these bits +72 ps at SS, where
the scene with the least slack is func at SS, was not traced.

The third, paths between configuration registers on gated leaves with
their least slack in func at FF, was not traced further.

Nothing in the flow was changed for these: the target (at most 2.5%) is
met, and keeping the configuration registers out of the ring's group
would change the scan grouping of a signed-off layout.

Why the ready inputs kept more setup margin
-------------------------------------------

The ready inputs' worst setup paths were timed again at SS on r20f's and
r21d's routed layouts with sign-off's SS parasitics and the func
constraints (a probe outside the repository, with the project's check
loader), and both reproduced sign-off's figures (+31.1 ps in r20f, +88.4
and +87.3 ps in r21d). Each port has three hold buffers in both layouts,
92 ps at SS in r20f and 125 ps in r21d. The difference is after them: in
r20f the input buffer of wb_l_ready was a BUFx3 driving 37 loads (46 ps),
followed by an inverter, an AO22 and another inverter (147 ps to the
flop); in r21d it is a BUFx12f driving 12 loads (21.5 ps), followed by an
inverter and an AO32 (83 ps). The capture flops take pclk at about the
same time relative to the budgets' reference (380 against 454 ps in
r20f, 388 against 460 ps in r21d). The 57 ps of margin that r21d gains
thus comes from the timing repair's sizing of the input buffer and the
logic after it, less 33 ps more of hold delay.

CI
--

``env -i PATH="$PATH" HOME= bash .ci/run`` in a fresh clone of 4ee5fae
passed in 1,067 s (exit 0), while r22a's flow and sign-off run shared the
machine. In a second fresh clone of 4ee5fae carrying this record's
changes to the README, ``doc/``, ``runs/`` and ``signoff/pending`` (the
release run's text not yet written) it passed in 920 s (exit 0), while
r22b ran.

What was not run
----------------

* ``make equivalence-previous`` was not run again: the RTL is that of
  d9413e5, whose proofs r21 records.
* The clock slew repair was judged only by the project's clock slew check
  and the sign-off runs above; no other layout went through it.
* Keeping the configuration registers that talk to the ring out of the
  ring's scan group, which the hold buffer trace above points to, was not
  tried.
* The CI dry run ran on 4ee5fae and on a fresh clone of it carrying this
  record's changes to the README, ``doc/``, ``runs/`` and
  ``signoff/pending``, not on the landing commit itself.
