r23: release 1.2, the handshakes between ring_clk and pclk around resets
=========================================================================

Two faults of the clock-crossing handshakes showed at a pclk reset alone,
both on the pclk side (s3d_config, with s3d_ring on the other side). The
RTL change, the unit benches that show them, the equivalence runs, the new
layout and its sign-off are recorded here.

Faults and cause
----------------

A pclk reset late in a configuration write lost the write. The pclk side
wrote the taken word to the pending copy and raised the acknowledge; the
ring side dropped its request on seeing it but stayed busy until the
acknowledge fell, so the node still refused writes. A pclk reset in that
interval cleared the pending copy, the acknowledge and the taken word, and
with the request already low nothing wrote the word again. With pclk at
909 ps and ring_clk at 10 ns the write was lost when the reset entered
from about 7.4 ring cycles after the packet's first byte, while the node
refused writes until about 10.

A pclk reset that cut a status transfer kept the first status word after
it from the status registers. The reset cleared the request, but the
ring's synchroniser could already hold it, so the ring copied the held word
and acknowledged after the reset. The new boundary's transfer took that
acknowledge for its own, and the ring never copied the new word. Had the
new word been loaded just before the ring's copy edge, the ring would have
copied 144 bits while they changed.

The fix (commit 9674e8a) gives the pclk side's handshake flops to the ring
reset, which reaches them through a two-flop synchroniser on pclk, so that
a pclk reset never cuts a transfer:

- the write acknowledge rises with the write to the pending copy and falls
  only when the request has fallen; a word whose acknowledge is high, or
  whose write falls on a reset edge, is written again from the taken word
  once the pclk reset ends, and the taken word has no reset;
- no request is taken during a pclk reset, so a write that the node
  accepts then is applied after it;
- the ring side ends a write's handshake when it sees the acknowledge, so
  a pclk reset that comes before then always finds the acknowledge high
  (or the request not yet taken); a write accepted while the last
  acknowledge is still high waits for it to fall before its request;
- the status request and its release step follow the handshake through a
  pclk reset, and the waiting boundary behind a word in flight is dropped
  by it; a boundary during a ring reset waits for the reset's end.

A write whose handshake ended less than 3 pclk cycles before a pclk reset
entered may be written again, because the pclk side cannot tell whether
the ring has seen its acknowledge. The ring reset now needs 4 pclk cycles
as well as 8 ring cycles, with both clocks running, so that the
synchroniser clears the pclk side before the ring starts a new transfer.
The specification's Configuration and Resets sections and the interface
note give the rules as they now stand.

Unit benches
------------

``tests/units/ring/run.sh`` runs tb_ring and the new tb_handshake_reset,
under the two-state simulator at several clock pairs and once under the
four-state simulator; ``RTL_DIR`` points both at another copy of the RTL.
tb_handshake_reset checks every write applied on the pclk side (pending
copy, palette write, SYNC_ERRORS clear) against the writes the node
accepted, in order and whole, every status word the ring shows against
the words sent, and the active configuration against a model on every
pclk edge. Its directed sweeps are:

- sweep_write_at_pclk_reset: a CONTROL write at pclk 909 ps and 1000 ps,
  with the pclk reset's entry swept over every pclk cycle from the
  packet's first byte to 16 ring cycles later; the write must land when
  the reset entered while the node refused writes, and must be lost from
  3 pclk cycles after that;
- sweep_status_at_pclk_reset: the two inputs of the status fault, ring_clk
  paused with one or two edges and restarted 0 to 17 pclk cycles after
  the reset, and ring_clk steady at 12.5 ns with the reset falling 0 to 60
  pclk cycles after the word was sent; PLACE(0), FRAME_COUNT and the whole
  word must show the new word;
- sweep_write_at_ring_reset: pclk at 148 ns, a ring reset of the minimum
  length (60 ring cycles, 4 pclk cycles) at each of 71 cycles across a
  write, and a second write in the first ring cycle after it, which must
  be accepted and applied;
- a stress of random clock periods, pauses of either clock, resets of
  either side at the minimum lengths or longer, and random writes,
  palette writes, clears, reads and status words (three seeds of 3,000
  steps, and a four-state run).

tb_ring keeps its tests but three, which held the old rules: test_refusal
now stops pclk to hold a handshake open (back-to-back writes are no
longer refused with pclk at its period), test_stale_acknowledge holds the
acknowledge high by stopping pclk as the ring sees it (its ring reset with
pclk stopped is below the new minimum), and sweep_pclk_reset_write judges
each offset by the new rule. settle() waits 4 pclk cycles more, for a word
written again after a reset.

On 9674e8a all 21 runs of run.sh pass. On the RTL of 6bc1ed8 (release
1.1's) 16 fail: every tb_ring run, every tb_handshake_reset run and both
four-state runs. Alone, the directed sweeps give on the old RTL:

.. code-block:: text

   ERROR at 15504.445 ns, ring cycle 1551: write of CONTROL lost: pclk 909 ps, pclk reset entered at 15435.740 ns, 7.4 ring cycles after byte 0, with the handshake in progress (the node refused writes until 15461.790 ns)
   ERROR at 35614.535 ns, ring cycle 3562: pclk 909 ps: CONTROL wrong after 40 of 177 pclk resets, 3 shown
   ERROR at 132477.280 ns, ring cycle 13178: paused ring_clk, 2 edges, restart 0.5 pclk cycles after prst_n rose: PLACE(0): got 30, expected 00
   ERROR at 135612.280 ns, ring cycle 13492: status word 110 (010000000000000000007171717171717171) skipped, word 111 arrived

sweep_write_at_ring_reset passes on the old RTL as well; it guards the
ring reset's new minimum rather than a fault. The status fault showed in
the bench with two ring edges in the pause, restarted 0.5 to 2.5 pclk
cycles after prst_n rose, and with ring_clk at 12.5 ns for resets 19 or 31
to 33 pclk cycles after the word (by phase); with one edge in the pause
the old RTL passes, since only the synchroniser's first stage then holds
the request. Two changes of the new RTL were tried against the bench and
were not caught: a take that is not held off by pal_we (the term keeps the
taken word steady for a cycle after the palette write, which a zero-delay
simulation cannot tell), and the ring reading the acknowledge without its
synchroniser (which the sign-off crossing check covers).

The locked testbench passes on 9674e8a (sign-off bench, 16 of 16), as it
did on the old RTL; none of its cases reaches either fault.

r23a: equivalence with the earlier releases
-------------------------------------------

``make equivalence-previous`` on 9674e8a, and again with
PREVIOUS_RELEASE=4ee5fae:

.. code-block:: text

   rtl_previous: exit 0 in 26 s
   netlists: exit 1 in 16 s
   rtl_release: exit 0 in 24 s
   against d820cda: points that differ (3): u_ring.write_state[0], u_ring.write_state[1], u_ring.write_req
   against 4ee5fae: points that differ (51): u_config.taken_data[0] to [7] and u_config.taken_colour[0] to [7] first, and 35 more

Both RTL proofs pass, and the netlists proof fails at the handshake
registers, as the change means it to (the taken word lost its reset, and
the ring's write state machine lost a state). The proof stops at the
first points that differ and leaves the others undecided (16,904 against
d820cda, 45,158 against 4ee5fae), so it proves nothing about the rest of
the block. What still holds is textual:
the RTL differs from release 1.1's only in s3d_config.sv, s3d_ring.sv and
the top's connection of the ring reset to s3d_config, and release 1.1's
RTL is proved equivalent to release 1.0's (run r21).

r23b: make signoff from a clean checkout
----------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
9674e8a with an empty build folder, run as ``make final`` (02:59 to 03:07)
and then ``make signoff`` on the same build. The flow's log:

.. code-block:: text

   synthesis: 63179 cells, SRAM macros included
   scan groups: x cut 121.4 um, west y cut 76.4 um, east y cut 70.5 um
   scan chains: lengths 1302 1302 1302 1301 1301 1301 1301 1301 1301 1301 1301 1301 1301 1301 1301 1301
   [INFO GRT-9010] 83 gcell edges exceed the adjusted capacity by 83 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 tree buffers made stronger for slew
   eco: 0 cells added, 1 resized, 0 removed, 2 nets routed again
   func_slow           22.97      21.08
   func_fast          222.91       6.23

The ECO stage's slew repair found no branch over 56 ps. The sign-off run
(03:17 to 04:41, 5,028 s) ended SIGNOFF PASS, sharing the machine with
``make power-use`` and the unit benches:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 1083 s
   PASS  slack        54 of 54 items passed, 1100 s
   PASS  coverage     3 of 3 items passed, 2261 s
   PASS  rtl          7 of 7 items passed, 2361 s
   PASS  bench        16 of 16 items passed, 2532 s
   PASS  power        4 of 4 items passed, 2545 s
   PASS  ir           2 of 2 items passed, 3314 s
   PASS  gatesim      24 of 24 items passed, 4325 s
   PASS  drc          3 of 3 items passed, 4465 s
   PASS  mutants      2 of 2 items passed, 5028 s
           note: survivor 102 (control): rtl/s3d_plane_fetch.sv:109: 'state == READER_IDLE' stuck at 1, in the logic of u_plane_fetch.u_position.frame_start
           note: survivor 106 (control): rtl/s3d_plane_runs.sv:161: u_plane_fetch.g_runs[0].u_runs.second_valid stuck at 1 in 'first_valid | second_valid', in the logic of u_plane_fetch.g_runs[0].u_runs.g_entry[3].first_here
           note: survivor 108 (control): rtl/s3d_palette.sv:157: 'count_next != '0' stuck at 1, in the logic of u_palette.plane_valid
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=1.9493e+05 bench_pixels_per_cycle=0.9945 bench_latency_cycles=11 synth_cells=63165 die_area_um2=50461 core_area_um2=48528 cell_area_um2=14197 wire_length_um=6.5366e+05 power_mw=76.602 period_ns=0.909 setup_slack_ns=0.023134 hold_slack_ns=0.005757 timed_endpoints=1.338e+05 exceptions=31 excepted_endpoints=50418 max_delays_ns=5.909
   SIGNOFF PASS peony_s3d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines not shown (lock, placement, size, structure, grid, design, LVS,
macros, electrical, parasitics, corners, routing, exceptions, constrained,
clocks, sdc, goals) passed as well. The crossing check finds the new
synchroniser of the ring reset on pclk under its listed entry (10 items,
one more than r22a). The three surviving mutants are the lines that
survived in r22 (numbered 101, 105 and 107 there). runs/signoff.csv is the
file that this run wrote.

The project's checks that ``make signoff`` ran after the sign-off run and
the views, on the same build (lines cut at 260 characters):

.. code-block:: text

   check_vt: SLVT 4.1% (3021 of 73967 standard cells), at most 25%; RVT 89.2%, LVT 6.7%, SLVT 4.1%; 106168 tap, fill, decap and macro instances not counted PASS
   check_hold_buffers: 1.49% of cell area (210.91 of 14196.79 um2) in 2490 instances named hold[0-9]* (BUFx2_ASAP7_75t_R 1482, BUFx4_ASAP7_75t_R 1008), under 8% PASS
   check_stagger_ss: flops per group 5209/5204/5204/5206, spacing 1.134 ns (group 2 to 3), at least 1.0, spread 33.3 ps (group 0), at most 80, wires extracted PASS
   check_stagger_ff: flops per group 5209/5204/5204/5206, spacing 1.185 ns (group 2 to 3), at least 1.0, spread 18.9 ps (group 0), at most 80, wires extracted PASS
   check_clock_slew_func_ss: 26295 clock tree pins, worst 50.5 ps at clkbuf_leaf_263__022863_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_func_ff: 26295 clock tree pins, worst 37.8 ps at clkbuf_1_0_0__022865_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ss: 26311 clock tree pins, worst 50.5 ps at clkbuf_leaf_263__022863_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_shift_ff: 26311 clock tree pins, worst 37.8 ps at clkbuf_1_0_0__022865_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ss: 26295 clock tree pins, worst 50.5 ps at clkbuf_leaf_263__022863_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_clock_slew_capture_ff: 26295 clock tree pins, worst 37.8 ps at clkbuf_1_0_0__022865_/A, limit 60.0 ps, 0 over, wires extracted PASS
   check_ir_shift: VDD 0.26% (1.8 mV, 120 feed points), VSS 0.25% (1.7 mV, 130 feed points), at most 3.0%; 27.020 mW with 20823 flop outputs at 0.5 toggles a shift cycle and 14 SRAMs at +0.2 mW, wires extracted; feed points from peony_s3d.feeds.txt, each within 0
   check_scan_shift: 16 chains of 1301 to 1302 cells, 62669 bits compared, 0 mismatches, 8868 of 20819 cells captured with 0 errors and 0 unknown, 0 scan_phase errors PASS
   check_reset_x: both resets held 8 cycles of their clocks, 200 samples over 200 pclk cycles after them, 0 with unknown control outputs PASS
   check_lef_abstract: 335 pins, 249.858 x 201.960 um, obstructions on 9 of 9 routing layers, keep-out 199.886-249.858 x 0.000-40.392 um open on M1-M4, 0 differences PASS
   check_timing_models_func_ss: 333 ports, 1288 arcs, largest difference -1.2 ps (vin_l_ready max rise delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_shift_ss: 333 ports, 1314 arcs, largest difference -1.2 ps (vin_l_ready max fall delay from prst_n), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_capture_ss: 333 ports, 1298 arcs, largest difference -1.2 ps (vin_l_ready max fall delay from prst_n), tolerance 5 ps, 16 model arcs without a flat path, wires from peony_s3d_ss.spef, 0 misses PASS
   check_timing_models_func_ff: 333 ports, 1288 arcs, largest difference -0.5 ps (vin_r_ready max fall delay from pclk), tolerance 5 ps, 4 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_shift_ff: 333 ports, 1314 arcs, largest difference +0.5 ps (scan_out[9] max fall delay from scan_clk), tolerance 5 ps, 14 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_timing_models_capture_ff: 333 ports, 1298 arcs, largest difference +0.5 ps (wb_r_valid max fall delay from pclk), tolerance 5 ps, 16 model arcs without a flat path, wires from peony_s3d_ff.spef, 0 misses PASS
   check_chain_description: 16 chains, 20819 cells, 14 non-scan flops, 0 differences PASS

check_reset_x printed the same line for the RTL and for the synthesised
netlist; it stands once above. ``make signoff`` ended at 05:21 with no
failing target, 2 hours 22 minutes after ``make final`` began.

Timing at sign-off
------------------

In ps, the worst slack of r23b's sign-off run in each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - r22a SS setup / FF hold
   * - func
     - +23.1
     - +19.8
     - +224.8
     - +5.8
     - +73.4 / +5.7
   * - capture
     - +23.1
     - +19.8
     - +224.8
     - +5.8
     - +73.4 / +5.7
   * - shift
     - +262.9
     - +19.8
     - +640.4
     - +5.8
     - +312.7 / +5.7

The worst func path at SS runs from wb_r_ready to
u_pack.out_entry[1][30] (+23.1 ps): the port, three hold buffers, the
input buffer, an inverter, an AO32 and a fourth hold buffer. The worst
paths inside the block follow in the estimator
(u_disparity.u_tree.value[5][0][0] to u_disparity.cost_gap[12], +30.7 ps)
and the blend (+32.2 ps). In r22a the worst path was the scan input budget
at +73.4 ps, with every path inside the block above it. The handshake
logic is not near any of them: its crossing paths keep over 600 ps under
their 909 ps bound. The layout moved as a whole (a new synthesis of 63,179
cells against 63,235, and another scan cut), and setup at SS has moved as
much between layouts of one RTL before: r21a gave +21.5 ps in the flow and
r21b +86.1 ps at sign-off. The margin was not worked on, since sign-off
passes with the 30 ps setup uncertainty of the constraints.

The layout against r22a
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r22a (release 1.1)
     - r23b
   * - synthesised cells (the flow's count, macros included)
     - 63,235
     - 63,179
   * - placed standard cells (check_vt)
     - 76,859
     - 73,967
   * - gates and copies in the layout, wrappers' gates included
     - 1,449
     - 1,527
   * - clock tree cells
     - 1,119
     - 1,199
   * - hold buffers (share of cell area)
     - 4,255 (2.47%)
     - 2,490 (1.49%)
   * - cell area (sign-off)
     - 14,406 um2
     - 14,197 um2
   * - SLVT share of cells
     - 7.0%
     - 4.1%
   * - clock slew at clock tree pins, SS / FF (limit 60 ps)
     - 53.6 / 38.5 ps
     - 50.5 / 37.8 ps
   * - shift groups' least spacing, SS / FF
     - 1.139 / 1.195 ns
     - 1.134 / 1.185 ns
   * - largest spread in a group, SS / FF
     - 28.2 / 18.0 ps
     - 33.3 / 18.9 ps
   * - static IR in shift, VDD / VSS
     - 0.20 / 0.21% (20.429 mW)
     - 0.26 / 0.25% (27.020 mW)

Hold buffers fell by 1,765. The scan cut fell elsewhere (east y cut
70.5 um against 72.8 um); r22 traced 429 of r22a's buffers to shift paths
between ring and configuration flops that its cut put in one group. Which
paths r23b's buffers serve was not traced (``make hold-buffer-paths`` was
not run). The shift power of the IR check rose with the layout's shift
clock load; it was not broken down.

Power in use
------------

``make power-use`` on r23b's build, with the power windows of 9b5523e. The
workload's configuration before the first frame now takes 7,559 cycles
instead of 12,950, because no write is refused (the workload case sent 217
packets with 70 writes refused and retried on release 1.1's RTL, and 147
with none on 9674e8a), so the whole bench run ends 5,390 cycles earlier
(194,926 cycles). Both windows moved by that much, so they cover the same
pixels of frame 2 and the same place in the run's end; the old idle window
no longer lay in an idle interval, and run_activity failed on it. All
figures are estimates (SRAM typical-only views and power estimates).

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.0 (r18)
     - r22a
     - r23b
     - r23b against 1.0
   * - workload, sign-off: total
     - 82.55
     - 76.20
     - 76.60
     - -7.2%
   * - busy window: total
     - 86.26
     - 79.86
     - 79.18
     - -8.2%
   * - idle window: total
     - 52.95
     - 45.93
     - 46.67
     - -11.9%
   * - in use, 0.54 x busy + 0.46 x idle
     - 70.93
     - 64.25
     - 64.23
     - -9.4%

0.90% of pins had no traced activity in either window. All 1,046 register
gates save more than they cost (20.30 mW against 2.56 mW); by gates.tsv,
83 of them (897 bits) save less than three times their cost.

Not run or not checked
----------------------

- ``make hold-buffer-paths`` was not run on r23b's build.
- The figures of the faults' inputs as first observed (a status fault with
  one ring_clk edge in the pause, restarts 1 to 2 and 12 to 13 pclk cycles
  after the reset, and resets 25 or 26 cycles after the word at 12.5 ns)
  were not reproduced in the unit bench, which found the fault at the
  offsets given above instead.
- The locked testbench has no case that reaches either fault.
- The window of pixels that may show either entry around a palette write
  (specification, Configuration) is counted from the RTL, not measured:
  the request rises at the ring edge that takes the alpha byte, or up to
  about 4 ring_clk cycles and 4 pclk cycles later when the last
  acknowledge is still high, and the palette memory is written at most 6
  pclk edges after the request rises (two synchroniser stages, a cycle of
  metastability, the take, the write strobe and the memory's edge).

r23c: the release bars on r23b's build
--------------------------------------

``signoff run signoff/peony_s3d.toml -j 6 --release --out
build/signoff/release`` on r23b's build, from 04:42 to 06:05 (5,058 s),
started once r23b's sign-off run had ended and sharing the machine with
r23b's views and project checks, ``make power-use`` and a CI dry run. It
ended SIGNOFF PASS, and its record check compared its figures with the
runs/signoff.csv that r23b wrote:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 350 s
   PASS  slack        54 of 54 items passed, 1030 s
   PASS  bench        16 of 16 items passed, 2027 s
   PASS  rtl          7 of 7 items passed, 2751 s
   PASS  drc          3 of 3 items passed, 4560 s
   PASS  gatesim      24 of 24 items passed, 4642 s
   PASS  mutants      2 of 2 items passed, 5058 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 102 (control): rtl/s3d_plane_fetch.sv:109: 'state == READER_IDLE' stuck at 1, in the logic of u_plane_fetch.u_position.frame_start
           note: survivor 106 (control): rtl/s3d_plane_runs.sv:161: u_plane_fetch.g_runs[0].u_runs.second_valid stuck at 1 in 'first_valid | second_valid', in the logic of u_plane_fetch.g_runs[0].u_runs.g_entry[3].first_here
           note: survivor 108 (control): rtl/s3d_palette.sv:157: 'count_next != '0' stuck at 1, in the logic of u_palette.plane_valid
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peony_s3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines not shown (lock, placement, size, structure, design, grid, LVS,
equiv, macros, electrical, parasitics, corners, power, ir, exceptions,
clocks, constrained, sdc, coverage, routing, goals) passed as well.

A CI dry run, ``bash .ci/run`` in a fresh clone of d512954 (9674e8a with
the unit benches, the power windows and these records) with an empty
HOME, passed in 718 s; its unit benches ran all 21 runs of
tests/units/ring/run.sh.
