r18: clock gate duty and power in use on the r16 layout (draft)
================================================================

Release 1.1 gates a register bank only where the gate pays over the
block's use, and the figure to lower is the average power in use, 0.54
times the workload's power plus 0.46 times the power of an idle interval
(architecture, Release 1.1). This run measures both on the r16 layout
(release 1.0, built from d820cda), with no change to the design: the
enable duty of every clock gate, the power of a busy window of the
workload and of an idle window, and from those the cost of a gate and the
saving per gated bit. All figures rest on the SRAMs' typical-only views
and on the configuration's SRAM power remainders, so they are estimates.

The idle window
---------------

The bench's idle finder reports every run of 1,000 cycles or more in
which both video valids and the DMA valid are low. Every bench case has
two such runs and nothing else: the start-up configuration over the ring
before the first pair (12,950 cycles in the workload) and the end of the
run after the last frame, while the status registers are read
(2,010 cycles, cycles 198,307 to 200,317 of the workload). The workload
has no other idle run of 500 cycles or more, and stalls, late_dma,
ring_traffic, depth_steps, abutting, overlap and sbs_edges none of 300
cycles or more.

We take the end of the workload as the idle interval: the block is
configured and has run three frames, the video is stalled, there is no
DMA traffic and only the ring reads status. The window starts 193 cycles
after the last transfer, once the pipeline has drained (22 output beats
in the first cycles of the interval), and is cycles 198,500 to 200,300,
1,800 cycles, bench time 180,436.755 to 182,072.955 ns. The start-up run
is longer but comes before configuration and the first plane lines, so
it is not the block waiting in use. A longer idle window needs a new case
from the case generator with a video idle record of a few thousand cycles
in the middle of a frame (the bench needs no change).

The busy window is cycles 100,000 to 104,000 of the workload (about one
line of frame 2, bench time 90,900.255 to 94,536.255 ns).

What was run
------------

Every step ran on the r16 build (/var/cache/peony_s3d/clean_s6): its
synthesised netlist for the duty, its final netlist and DEF for the power
and the sign-off's typical-corner SPEF of the same layout.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
   * - idle intervals, RTL, every bench case
     - ``tests/power/run_activity.py --work build/power/rtl --case NAME``
     - 3 s per case
   * - gate duty, synthesised netlist
     - ``tests/power/run_activity.py --netlist flow/synth/peony_s3d.v
       --idle-window 180436.755:182072.955 --threads 2``
     - build 364 s, run 185 s
   * - traces, final netlist
     - ``tests/power/run_activity.py --netlist flow/final/peony_s3d.v
       --idle-window ... --trace workload 90900.255:94536.255
       --trace idle 180436.755:182072.955 --threads 3``
     - build 1,449 s, run 626 s
   * - power of each window
     - ``scripts/power_window.tcl`` in openroad, 2 threads, both windows
       side by side, CHECK_PARASITICS = sign-off's TT.spef
     - 412 s (workload), 274 s (idle)
   * - figures and gate table
     - ``make -o power-duty -o power-traces -o power-windows power-use``
       with POWER_SYNTH_NETLIST, POWER_FINAL_DIR and POWER_SIGNOFF_TABLE
       set to the r16 build
     - 9 s

Both gate-level runs passed the bench (0.9945 pairs per cycle, 11
cycles of latency, as r16). The two traces are 1.08 GB (4,000 cycles)
and 99 MB (1,800 cycles); 3,326 of 370,463 pins (0.90%) had no traced
activity in each window, under the 1% that the window check allows. The
duty counts of the final netlist's 686 gates and copies are within one
edge of those of their gate in the synthesised netlist.

Power
-----

Power is the openroad power of each window at the typical corner, from
the trace alone (a virtual clock only, so that the gated clock nets keep
their traced activity), split by scripts/power_breakdown.py. The SRAM
column adds the configuration's power.macro_mw remainders (14.84 mW) to
the macros' Liberty power in every window, as sign-off does.

.. list-table::
   :header-rows: 1

   * - mW
     - total
     - clock network
     - registers
     - logic and buffers
     - SRAMs
   * - workload, sign-off (r16)
     - 82.55
     - 17.51
     - 24.87
     - 9.17
     - 31.00
   * - workload window (this run)
     - 86.26
     - 17.76
     - 26.12
     - 10.49
     - 31.89
   * - idle window (this run)
     - 52.95
     - 15.83
     - 19.46
     - 1.02
     - 16.64
   * - average in use, 0.54 W + 0.46 I
     - 70.93
     - 16.87
     - 23.06
     - 6.13
     - 24.88

Our workload figure is 3.7 mW above sign-off's because sign-off's
activity is that of the whole run, of which 7.5% is the two idle
intervals. Weighting our two windows the same way gives
0.925 x 86.26 + 0.075 x 52.95 = 83.8 mW. The remaining 1.2 mW is the
choice of one line of frame 2 as the busy window (its SRAM accesses
alone give 0.9 mW more Liberty power than the run's average) and the
different counting of the two methods. With sign-off's workload figure
the average in use is 0.54 x 82.55 + 0.46 x 52.95 = 68.93 mW.

Idle power is 53 mW against the plan's estimate of about 47 mW. In idle
every gate is closed, and what stays is the clock tree (14.8 mW of tree
buffers), the 14,070 flops clocked directly by the tree (registers 19.5
mW) and the SRAMs' leakage and remainders.

Gate cost and saving per bit
----------------------------

From the same two windows, per instance:

.. list-table::
   :header-rows: 1

   * - uW
     - workload
     - idle
   * - gate or copy with its output stopped (own internal and leakage
       power, and one sink's share of the net that clocks it)
     - 1.76
     - 1.91
   * - flop clock pin, internal (flops held on the tree, less flops
       stopped behind a gate, same cell)
     - 1.33
     - 1.31
   * - a flop's share of its gated clock net (gate switching power per
       open sink)
     - 0.39
     - 0.39
   * - saving per gated bit at zero duty
     - 1.72
     - 1.70
   * - break-even width at zero duty
     - 1.0 bit
     - 1.1 bits

No gate opens in the idle window, so the per-sink net share there is the
workload's. The plan's estimates, 6.7 uW per gate or copy and 0.87 uW per
gated bit, come from the difference between the r10 and r13c layouts as a
whole (clock network +4.46 mW for 668 gates and copies, registers
-5.2 mW for 5,995 bits). That way the gates' cost holds the power of
clocking their flops while open (the gates draw 2.97 mW at the workload
and 1.04 mW in idle here, 4.3 uW and 1.5 uW a gate), and the per-bit
saving is net of the workload duty. The figures above separate the two
at zero duty and find a gate that pays above about one bit. They do not
hold what the layout changed around the gates: tree buffers added or
removed for the extra leaves (the tree buffers cost 1.00 uW per sink on
average, which would add alike to a gate and to a bit), and hold buffers
on scan links between leaves.

Duty of the 1.0 gates
---------------------

The table runs/r18_gate_duty.tsv (written by tests/power/gate_duty.py
through ``make power-use``) gives each gate of the synthesised netlist
with its bits, SRAM macros, number of gates and copies in the layout,
workload, idle and weighted duty (0.54 workload + 0.46 idle), weighted
saving (bits x saving per bit x (1 - duty), each window with its own
figure), cost (weighted gate cost x gates and copies), whether it pays,
and the registers it clocks.

.. list-table::
   :header-rows: 1

   * - duty
     - gates (bits) by workload duty
     - gates (bits) by weighted duty
   * - below 0.01
     - 53 (532)
     - 53 (532)
   * - 0.01 to 0.1
     - 253 (3,314)
     - 253 (3,314)
   * - 0.1 to 0.5
     - 25 (397)
     - 135 (2,149)
   * - 0.5 to 0.9
     - 95 (1,512)
     - 0
   * - 0.9 and above
     - 15 (240)
     - 0

Every register gate has zero duty in the idle window. The 14 SRAM
wrapper gates run at 0.06 (left luma lines), 0.20 (right luma lines),
0.09 (plane buffers) and 0.92 (palettes) over the workload and are kept
with their macros; the four shift clock gates see no edge in a
functional run.

With the figures above every one of the 441 register gates pays: the
weighted saving is 8.73 mW against 1.22 mW for the 668 gates and copies.
With the plan's figures instead (6.7 and 0.87 uW), 82 gates over 1,130
bits do not pay (76 in the disparity estimator, 6 in the luma lines),
and the weighted saving of all 441 is 4.43 mW against 4.48 mW.
The decision therefore rests on which cost is right, and the next layout
should be measured the same way before and after a gate is removed.

Not checked
-----------

- One busy window of one line; the variation from line to line and
  frame to frame was not measured.
- The idle window is 1,800 cycles at the end of the run with the ring
  reading status; an idle interval in the middle of a frame was not run.
- The cost of tree and hold buffers that a gate brings is not in the
  per-instance figures (above).
- ``make power-use`` was not run whole from a build of this checkout; its
  steps ran one by one on the r16 build as listed, and its last step ran
  through make.
- The traced activity of 0.90% of the pins was not read back to see which
  they are.
