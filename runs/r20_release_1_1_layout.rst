r20: the release 1.1 layout, with clock gates instanced in the RTL and the chains in tree order
================================================================================================

Release 1.1 gates the register banks that have a synchronous reset and an
enable with clock gates instanced in their units' RTL (605 gates over
7,011 bits; specification, Clock gating), keeps release 1.0's 441
inferred gates, and stitches the chains again in the order of the clock
trees after the tree stage (run r19). This record gives the runs that
built the first layouts of that RTL, what failed on them and what the
flow took from it, and the layout that the release candidate rests on
(r20f), against release 1.0 (r16).

The RTL
-------

The new RTL (commit 586e13a) synthesises to 63,235 cells against 73,949.
``make equivalence-previous`` proved it equal to release 1.0's RTL with
each instanced gate read as its enable: release 1.0's RTL against its
netlist, that netlist against the new RTL's netlist and the new RTL
against its netlist all ended EQUIVALENT with exit 0 (46, 5 and 46 s on
the merged RTL), and the self-test saw the job fail on the luma line unit
whose gate misses the frame-boundary clear. All twelve bench runs passed
on the RTL (``tests/bench/run_bench.sh``: workload 0.9945 pairs per cycle,
11 cycles of latency, as release 1.0), and the unit benches passed after
the estimator bench was made to change its inputs 100 ps after the clock
edge; with gates in the unit, Verilator had let the gated flops see the
bench's new reset and boundary values in the edge where the gate's latch
still saw the old ones, and the four-state simulator passed the unchanged
bench.

The duty of every gate was measured on the synthesised netlist over the
workload and its idle window (``make power-duty``). No instanced gate is
open in the idle window, and none has a weighted duty above 6.2% (at
most 11.5% of workload cycles). Of release 1.0's 441 gates, the widest
duty is 92% of workload cycles, and none is open in idle. Every gate
passes the rule of the specification (a weighted saving of at least three
times the 1.8 uW that a gate costs, with 1.7 uW saved per bit at zero
duty, run r18); the narrowest margin is a 4-bit inferred gate at 2.7%
weighted duty, 6.7 uW against 5.5 uW. ``runs/r20_gate_duty.tsv`` holds the
table, written by ``tests/power/gate_duty.py``.

Layouts
-------

Each layout is a full run of the flow at 8 threads.

r20a (commit 381227b). The flow ended with setup +32.2 ps (func) and +30.4 ps (capture) at SS and
hold +6.1 ps at FF in its own extracted timing, 2,698 hold buffers
(1.53% of cell area), and a whole sign-off run was started. It was
stopped after 34 minutes, once two faults were seen:

* sign-off's electrical check failed on port_buffers: "1 ports meet logic
  with no buffer or pad between: vin_r_valid". Slack (54 of 54), bench
  (16 of 16), equivalence, crossings, LVS and the rest that had run
  passed.
* check_clock_slew failed in every mode: 71 clock pins over 60 ps at SS,
  worst 73.0 ps, all behind ring slot gates, which drive nine flops each.

Cause of the first: the timing-driven global placement runs a repair of
its own, and this time it took out the buffer that buffer_ports had put
on vin_r_valid. A first guess, setup repair without buffer removal at
every stage (r20b, commit 84c3c24), left the port bare as before and was
reverted. Holding the port buffers under dont_touch during global
placement keeps them (r20c, commit 776976e); a run of the placement
script with a print after each step showed the buffer gone right after
global placement before, and kept after.

Cause of the second: the scan stage moved a gate to the centre of its
flops only when it copied the gate. A gate whose flops lay within the
25 um span stayed where placement had put it, next to its enable logic,
and on r20c the ring slot gates sat 55 to 95 um from their flops, with up
to 80.1 ps at SS on the flops' clock pins. Every register gate now moves
to the centre of its flops (r20d, commit 2174862). Global routing then
stopped on two pins at one place (GRT-0080): scan_out[13], moved below its
chain's new last flop, landed on ring_out_data[4]. A step clear of the
other scan ports alone (r20e, commit 3776eaf) did not help; the scan ports
now step 1 um east until they are clear of every pin on the south edge
(r20f, commit ac35530).

The r20f layout
---------------

r20f is commit ac35530, built by ``make final THREADS=8`` from an empty
build folder. Its own extracted timing at the end of the flow gave setup
+29.2 ps (func and capture) at SS and hold +7.0 ps at FF in every mode.
The ECO stage found one end under the 5 ps hold margin (+3.6 ps) and
added 698 cells. Global routing left 51 gcell edges over their adjusted
capacity, every one with free tracks, and detailed routing ended with no
violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r16)
     - r20f
   * - synthesised cells
     - 73,949
     - 63,235
   * - placed standard cells (scripts/size_breakdown.py)
     - 90,262
     - 74,604
   * - registers, their QN inverters, enable hold gates
     - 20,829, 10,987, 9,485
     - 20,829, 6,047, 2,447
   * - register clock gates in the netlist (inferred, instanced)
     - 441, 0
     - 441, 605
   * - gates and copies in the layout, wrappers' gates included
     - 686
     - 1,444 (380 copies)
   * - clock tree cells
     - 1,013
     - 1,082
   * - hold buffers (share of cell area)
     - 7,409 (4.04%)
     - 3,422 (1.95%)
   * - cell area
     - 15,060 um2
     - 14,153 um2
   * - SLVT share of cells
     - 4.0%
     - 5.2%
   * - scan link length
     - 36.8 mm
     - 57.4 mm
   * - clock slew at clock tree pins, SS / FF (limit 60 ps)
     - 55.6 / 38.0 ps
     - 54.2 / 36.0 ps
   * - shift groups' least spacing, SS / FF
     - 1.150 / 1.195 ns
     - 1.144 / 1.196 ns
   * - largest spread in a group, SS / FF
     - 26.3 / 14.5 ps
     - 25.4 / 18.5 ps

Shift clock arrivals at the flops of each group, in ps, from
check_stagger on r20f (spread is the range of late arrivals):

.. list-table::
   :header-rows: 1

   * - corner, group
     - earliest
     - mean
     - latest
     - spread
     - release 1.0 spread
   * - SS, 0
     - 394.3
     - 479.5
     - 490.3
     - 25.4
     - 22.5
   * - SS, 1
     - 1,640.6
     - 1,724.1
     - 1,732.5
     - 16.0
     - 26.3
   * - SS, 2
     - 2,898.8
     - 2,986.1
     - 2,999.7
     - 22.2
     - 21.1
   * - SS, 3
     - 4,155.6
     - 4,238.9
     - 4,249.8
     - 18.2
     - 17.6
   * - FF, 0
     - 213.9
     - 258.5
     - 267.3
     - 18.5
     - 14.5
   * - FF, 1
     - 1,463.6
     - 1,506.4
     - 1,511.9
     - 10.8
     - 13.6
   * - FF, 2
     - 2,717.7
     - 2,762.1
     - 2,770.1
     - 14.2
     - see r16
   * - FF, 3
     - 3,967.7
     - 4,009.4
     - 4,017.2
     - 13.2
     - see r16

Spacing of consecutive groups on r20f: 1.150, 1.166, 1.156 and 1.144 ns
at SS (0 to 1, 1 to 2, 2 to 3, 3 to 0) and 1.196, 1.206, 1.198 and
1.197 ns at FF.

Hold buffers by the path that needs them
----------------------------------------

``make hold-buffer-paths`` on r20f, against r16 (run r19 gives the r16
breakdown):

.. list-table::
   :header-rows: 1

   * - end
     - start and clock nets
     - r16
     - r20f
   * - scan input
     - flop on another leaf
     - 2,951
     - 85
   * - scan input
     - input port
     - 70
     - 68
   * - scan input
     - flop on the same leaf
     - 0
     - 7
   * - functional input
     - flop on another leaf, a gate at either end
     - 1,507
     - 825
   * - functional input
     - flop on another leaf, no gate
     - 391
     - 184
   * - SRAM input
     - flop
     - 1,238
     - 1,430
   * - functional input
     - input port
     - 1,209
     - 822
   * - output port
     -
     - 43
     - 1
   * - all
     -
     - 7,409 (4.04%)
     - 3,422 (1.95%)

The links between leaves on the chains, which took 2,951 buffers in
release 1.0, take 85. The largest group left is the SRAM inputs
(1,430, 0.83% of cell area), driven from flops behind gates on another
leaf than the SRAM wrappers' gates, in func at FF. The cause is the one
that run r19 gave for the functional links between gated leaves: the gate
adds a stage to the clock path below the point where the two paths part.
We did not try to hang those gates under the same tree buffer as the
wrappers' gates in this release.

Power in use
------------

``make power-use`` on r20f, with the sign-off run's typical-corner SPEF
of the same layout, as r18 did on r16. r18 was run again with the same
scripts as r20f (the trace harness now keeps the netlist's long instance
names) and gave the same figures, with 0.90% of pins without traced
activity in both windows of both layouts. All figures are estimates,
since they rest on the SRAMs' typical-only views and power estimates.

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.0 (r16 layout, r18)
     - release 1.1 (r20f)
     - change
   * - workload, sign-off: total
     - 82.55
     - 74.69
     - -9.5%
   * - workload, sign-off: clock network / registers
     - 17.51 / 24.87
     - 19.42 / 16.35
     -
   * - busy window: total
     - 86.26
     - 78.18
     - -9.4%
   * - busy window: clock network / registers
     - 17.76 / 26.12
     - 19.64 / 17.56
     -
   * - idle window: total
     - 52.95
     - 45.45
     - -14.2%
   * - idle window: clock network / registers
     - 15.83 / 19.46
     - 17.80 / 10.12
     -
   * - in use, 0.54 x busy + 0.46 x idle
     - 70.93
     - 63.12
     - -11.0%
   * - in use: clock network / registers
     - 16.87 / 23.06
     - 18.80 / 14.14
     -

The target was at least 3% below release 1.0 in use (68.80 mW or less)
with sign-off's workload figure not above 82.5 mW; r20f gives 63.12 mW
and 74.69 mW. The gates and their copies add about 1.9 mW to the clock
network in use and take 8.9 mW off the registers. The SRAM figures do
not move, since they are the same estimates.

On r20f a gate or copy whose output is stopped draws 1.81 uW at the
workload and 1.79 uW in idle, and a gated bit saves 1.70 and 1.69 uW at
zero duty, close to r18's 1.76 / 1.91 and 1.72 / 1.70. The tree buffers
now draw 1.85 uW per sink against 1.00 uW on r16, because the copies and
the wider trees of 1,444 gates spread the tree over more sinks.

The rule of the specification judges each gate of the netlist. In the
layout, gates whose flops spread get copies (380 in all), each of which
costs as much as a gate. With its copies counted, every one of the 1,046
register gates still saves more than it costs over the block's use, but
38 of them (478 bits, 12 of them instanced, among them ring slot gates
with up to five copies) save less than three times their cost: 0.69 mW
saved against 0.32 mW of cost. ``runs/r20_gate_duty.tsv`` gives each
gate, written by ``tests/power/gate_duty.py`` under ``make power-use``
(the register list of each gate is left out of the committed copy).

Sign-off and project checks
---------------------------

The whole sign-off run (``signoff run signoff/peony_s3d.toml -j 6``,
signoff 1.6d) on r20f's build took 6,070 s and ended with these lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  crossings    9 of 9 items passed, 468 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  lvs          7 of 7 items passed, 628 s
   PASS  macros       11 of 11 items passed, 1122 s
   ERROR rtl          0 of 1 items passed, 1122 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/s3d_disparity_steer.sv:170: ERROR: syntax error, unexpected TOK_ID; see /var/cache/peony_s3d/wt_flow2/signoff/peony_s3d/rtl/read_verilog-written/read.log
   PASS  electrical   19 of 19 items passed, 1233 s
   PASS  parasitics   3 of 3 items passed, 1236 s
   PASS  slack        54 of 54 items passed, 1247 s
   PASS  corners      14 of 14 items passed, 1247 s
   PASS  coverage     3 of 3 items passed, 2355 s
   PASS  bench        16 of 16 items passed, 3134 s
   PASS  power        4 of 4 items passed, 3231 s
   PASS  routing      6 of 6 items passed, 3792 s
   PASS  ir           2 of 2 items passed, 4287 s
   PASS  exceptions   3 of 3 items passed, 4381 s
   PASS  clocks       33 of 33 items passed, 4382 s
   PASS  constrained  26 of 26 items passed, 4383 s
   PASS  sdc          30 of 30 items passed, 4384 s
   PASS  gatesim      24 of 24 items passed, 5648 s
   PASS  drc          3 of 3 items passed, 5826 s
   PASS  mutants      2 of 2 items passed, 6070 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 18 items passed, 0 s
   SIGNOFF FAIL peony_s3d (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults
           fail cell_area_um2: 14153, recorded as 15060 (within 301)
           fail excepted_endpoints: 50272, recorded as 47968 (within 0.02)
           fail power_mw: 74.692, recorded as 82.546 (within 1.65)
           fail synth_cells: 63221, recorded as 73949 (within 1.48e+03)
           fail wire_length_um: 6.3857e+05, recorded as 6.9159e+05 (within 1.38e+04)

The run's verdict is SIGNOFF FAIL on two checks. ``rtl`` could not read
the new RTL: its first reader leaves the arrays whose entries now have
clock gates of their own (the index ring slots, run queue entries, colour
queue slots, DMA slots, range bounds and others) as memories with write
ports on several clocks, which it cannot map, and its second reader stops
on a function's return in the steering, which release 1.0's RTL has too.
The fix is to hold each gated entry in a register of its generate block
and read the array as wires; it changes register names, so it needs the
equivalence, the benches and the layout again, and it was not done in
this run. ``record`` compares the figures with runs/signoff.csv, which
still holds release 1.0's. Both stand in ``signoff/pending``.

The mutants check passed within its bars, with these survivors of the
new RTL (the testbench is locked, so no test was added for them):

.. code-block:: text

   note: survivor 9 (all): rtl/s3d_depth_tracker.sv:200: bit 4 of a constant inverted in 'if (rst) begin', in the logic of u_depth_tracker.c_smooth (Yosys's $mux, pin A, bit 4 of 9)
   note: survivor 101 (control): rtl/s3d_palette.sv:183: 'slot_colour[slot][16*slice +: 16] <= '0' stuck at 0, in the logic of u_palette.slot_colour
   note: survivor 102 (control): rtl/s3d_plane_fetch.sv:109: 'state == READER_IDLE' stuck at 1, in the logic of u_plane_fetch.u_position.frame_start
   note: survivor 104 (control): rtl/s3d_plane_position.sv:152: u_prst_sync.rst_n_out inverted in 'low_half[range] <= '0', in the logic of u_plane_fetch.u_position.low_half
   note: survivor 107 (control): rtl/s3d_plane_runs.sv:161: u_plane_fetch.g_runs[0].u_runs.second_valid stuck at 1 in 'first_valid | second_valid', in the logic of u_plane_fetch.g_runs[0].u_runs.g_entry[3].first_here
   note: survivor 109 (control): rtl/s3d_palette.sv:159: 'count_next != '0' stuck at 1, in the logic of u_palette.plane_valid


Sign-off timing on r20f, worst slack per mode (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - release 1.0 (r16), setup SS / hold FF
   * - func
     - +31.1
     - +21.1
     - +215.3
     - +6.9
     - +26.0 / +7.0
   * - capture
     - +31.1
     - +21.1
     - +215.3
     - +6.9
     - +26.0 / +7.0
   * - shift
     - +285.8
     - +21.1
     - +639.2
     - +6.9
     - +251.0 / +7.0

The worst func path at SS runs from wb_l_ready, as in release 1.0
(signoff/pending, ready_input_margin).

The project's checks (``make check-scripts`` on the same build, with the views of ``make views``):

.. code-block:: text

   check_vt: SLVT 5.2% (3893 of 74604 standard cells), at most 25%; RVT 86.7%, LVT 8.1%, SLVT 5.2%; 107251 tap, fill, decap and macro instances not counted PASS
   check_hold_buffers: 1.95% of cell area (275.85 of 14153.13 um2) in 3422 instances named hold[0-9]* (BUFx2_ASAP7_75t_R 2517, BUFx4_ASAP7_75t_R 905), under 8% PASS
   check_stagger_ss: flops per group 5206/5204/5204/5205, spacing 1.144 ns (group 3 to 0), at least 1.0, spread 25.4 ps (group 0), at most 80, wires extracted PASS
   check_stagger_ff: flops per group 5206/5204/5204/5205, spacing 1.196 ns (group 0 to 1), at least 1.0, spread 18.5 ps (group 0), at most 80, wires extracted PASS
   check_clock_slew_func_ss: 25891 clock tree pins, worst 54.2 ps at clkbuf_leaf_55__022225_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_func_ff: 25891 clock tree pins, worst 36.0 ps at clkbuf_leaf_55__022225_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ss: 25907 clock tree pins, worst 54.2 ps at clkbuf_leaf_55__022225_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ff: 25907 clock tree pins, worst 36.0 ps at clkbuf_leaf_55__022225_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ss: 25891 clock tree pins, worst 54.2 ps at clkbuf_leaf_55__022225_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ff: 25891 clock tree pins, worst 36.0 ps at clkbuf_leaf_55__022225_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_ir_shift: VDD 0.20% (1.4 mV, 120 feed points), VSS 0.19% (1.3 mV, 130 feed points), at most 3.0%; 19.455 mW with 20819 flop outputs at 0.5 toggles a shift cycle and 14 SRAMs at +0.2 mW, wires extracted; feed points from peony_s3d.feeds.txt, each within 0.0 um of a strap PASS
   check_scan_shift: 16 chains of 1300 to 1301 cells, 62609 bits compared, 0 mismatches, 8978 of 20815 cells captured with 0 errors and 0 unknown, 0 scan_phase errors PASS
   check_reset_x: both resets held 8 cycles of their clocks, 200 samples over 200 pclk cycles after them, 0 with unknown control outputs PASS
   check_reset_x: both resets held 8 cycles of their clocks, 200 samples over 200 pclk cycles after them, 0 with unknown control outputs PASS
   check_lef_abstract: 335 pins, 249.858 x 201.960 um, obstructions on 9 of 9 routing layers, keep-out 199.886-249.858 x 0.000-40.392 um open on M1-M4, 0 differences PASS
   check_timing_models_func_ss: 333 ports, 1288 arcs, largest difference -0.8 ps (vin_l_ready max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_shift_ss: 333 ports, 1314 arcs, largest difference +0.7 ps (scan_out[11] max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_capture_ss: 333 ports, 1298 arcs, largest difference -0.7 ps (vin_l_ready min fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_func_ff: 333 ports, 1288 arcs, largest difference +0.5 ps (scan_out[11] max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_shift_ff: 333 ports, 1314 arcs, largest difference +0.5 ps (scan_out[11] max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_capture_ff: 333 ports, 1298 arcs, largest difference +0.5 ps (scan_out[11] max fall delay from pclk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_chain_description: 16 chains, 20815 cells, 14 non-scan flops, 0 differences PASS


What was not run
----------------

* ``make signoff`` from a clean checkout of the release 1.1 commit, and
  ``signoff run signoff/peony_s3d.toml --release`` on its build. The
  checks above ran on r20f's build of commit ac35530, in one whole
  sign-off run and the project's checks beside it.
* runs/signoff.csv was not recorded again; it still holds r16's figures.
* A dry run of the continuous integration in a fresh clone. Its parts ran
  one by one on this build: the model tests and unit benches (make
  test-model test-units), the constraint, floorplan and equivalence checks
  through placement, and ``signoff run --early`` on the placed DEF
  (SIGNOFF PARTIAL, 5 passed).
* The blend and pack stages and the other high-duty banks with a
  synchronous reset were not gated, although the measured figures say
  that their idle saving would pay; the hold delay into the SRAMs from
  gated flops (1,430 buffers) was not worked on.
