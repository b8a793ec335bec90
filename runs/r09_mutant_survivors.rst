r09: bench runs against the surviving mutants
=============================================

The whole runs r05 and r07 drew the same mutants and left the same six
survivors, within the bars. Each was examined against the specification for
a legal input that shows it. One is now caught; for the other five no such
input was found, and they stay listed below with the reasoning.

The bench is limited to twelve runs, and design.json had twelve. The new
stimulus therefore comes as two cases that hold the whole of an existing
case and add to it, and each replaces that case in the run list. The old
case folders are kept unchanged (regenerating every case leaves them
byte-identical).

.. list-table::
   :header-rows: 1

   * - run
     - replaces
     - adds
   * - reset_pclk_long
     - reset_pclk
     - prst_n alone for 400 cycles while the ring writes CONTROL and reads
       ID, so the held write is taken after the ring parser has moved on
   * - reset_ring_cut
     - reset_ring
     - pclk slowed to 36 ns while a palette entry is rewritten with its own
       value and a ring reset cuts that handshake

Survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - reason
   * - 108, rtl/s3d_ring.sv:299, held colour taken on every cycle
     - caught by reset_ring_cut
     - the held colour follows the staging registers, which the ring reset
       clears, so the entry is written black with alpha 255 where the
       design applies the write or loses it whole
   * - 12, rtl/s3d_plane_runs.sv:63, b_shown stuck in the run join
     - not shown
     - a transparent stretch is cut into runs of two pixels in place of up
       to sixteen; pixels are unchanged, and two pixels a cycle still
       outpace the output, so no ready or valid moves in any run
   * - 91, rtl/s3d_depth_tracker.sv:271, default offsets taken on every
       tracker step
     - not shown
     - the offsets are read only after the tracker's last step, and the
       plane reader is idle from the frame boundary until then
   * - 103, rtl/s3d_plane_fetch.sv:177, reader idle test on frame start
     - not shown
     - as 91: no frame ends before the reader has flushed its last line
   * - 92, rtl/s3d_plane_dma.sv:128, reset of the DMA write stage lost
     - not shown
     - at most one stray write in the first reset cycle, into a buffer
       marked empty, which each 240-beat line rewrites whole before it is
       read
   * - 109, rtl/s3d_palette.sv:160, queue valid stuck at 1
     - not shown
     - plane_valid loads nothing at the top level

For 91 and 103 a scratch probe in a copy of the plane reader found it idle,
with its pipeline and queues empty, in every window from a frame boundary
to the tracker's end in all runs. For 12 the cycle of every change of the
input readys, dma_ready and both write-back valids was logged on all runs
and matched the unmutated design's. These probes were not committed. The
five stay as known weaknesses of the bench, and three of them point at RTL
that could be simpler (plane_valid unused, the redundant idle guard and the
region 7 test); under the RTL freeze that would need its own reason.

reset_pclk_long does not catch 108 as drawn, contrary to its commit
message (def05a2): the drawn mutant changes only the held colour's enable,
and the held address and data keep theirs. The run stays as a check of the
specified rule that a write started during a pclk reset is applied after
it. reset_ring_cut relies on pclk running slower than ring_clk for a while;
the specification now states that the two clocks have no fixed ratio.

``signoff run signoff/peony_s3d.toml --only bench,coverage,mutants`` on
218b8b8 (the draw was unchanged)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         all: 29 of 30 caught (1 proved equivalent)
         control: 16 of 20 caught (was 15)
         survivors: 12 (all); 91, 92, 103, 109 (control)

The twelve runs took 17.5 s together in a Verilator build like the bench
script's. ``signoff run signoff/peony_s3d.toml --only gatesim`` on 51290f3,
with the r06 layout, runs every case on the synthesised and the routed
netlist, the two new ones included::

   PASS  gatesim      24 of 24 items passed

CI passed on 51290f3 (25 minutes in a fresh clone with an empty HOME).
