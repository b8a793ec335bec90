Design review
=============

The plan was reviewed twice against the requirements by readers who had no
part in it, the register clock gating added after the RTL freeze was
reviewed a third time, from the requirements and the changed sections of
the plan, and the plan of release 1.1 (clock gating that pays, and hold
recovery) a fourth time, and its changed specification a fifth. Each finding below has the case that fails, its severity, the
fix that the specification now carries (or the reason for none) and the
bench run, script or sign-off check that covers it. Bench runs are named as
in the testbench's run list. Whether a covering test passes today is in the
README's status table, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Region 0 spans the line with window 58..121 and region 1, a logo
       inside it, needs -42..21. One window per block serves only one of
       them, so the other keeps a stale base or a false match.
     - serious
     - Every block is owned by the highest-numbered region that contains
       it and searched with that region's window alone.
     - bench overlap, sbs_edges
   * - DR-2
     - A full-width region ends line n one cycle before line n+1 starts,
       and eight abutting regions each need a window reload, which stalls
       the input to 0.986 pixels per cycle.
     - serious
     - A shadow right-eye window is loaded ahead of each region edge and
       swapped in at the edge. Steering uses the previous line's blocks
       up to a fixed cut-off in block columns.
     - bench abutting (throughput figure), workload
   * - DR-3
     - A scene cut moves the video out of the window, no block is reliable
       and the base never moves again. An approaching object outside the
       window is never seen while the background stays reliable.
     - serious
     - A lost region steps its window through the search range, and every
       eighth line is a probe nearer than the current window.
     - bench depth_steps
   * - DR-4
     - The divider rests with two phases high, so a change of scan_en
       switches two group muxes from a low pclk to a high phase.
     - serious
     - Each group clock is scan_clk through a clock gate enabled by a
       one-hot counter that rests in a known state, so every shift clock
       is low outside shift.
     - unit test of the shift clock generator; netlist shift simulation
       across scan_en changes; shift timing
   * - DR-5
     - Making every flop a scan flop swaps the divider's own flops, which
       then load scan data and give no shift edges.
     - serious
     - The flops of the shift clock generator and the reset synchronisers
       are kit cells that stay non-scan and outside the chains.
     - chain description check; shift simulation
   * - DR-6
     - A synchronous reset synchroniser lets ports transfer for three
       edges after reset, and with the clock stopped ready and valid keep
       their values.
     - serious
     - Every ready and valid output is gated by the synchroniser's output
       and the reset has a minimum length with the clock running. See R2-6
       for why assertion is synchronised too.
     - bench reset_pclk, reset_ring, reset_cdc
   * - DR-7
     - Four plane buffers side by side with pins down are 336 um wide on a
       200 um die, and three luma macros stacked are 264 um tall.
     - serious
     - Macros stand unrotated, at most two in a column, each pin edge
       facing a channel of at least 12 um. The outline is derived from
       the first synthesis.
     - floorplan check script; placed layout picture
   * - DR-8
     - Left valid high and right valid low with both readies high: the left
       transfer happens but forms no pair and is lost.
     - moderate
     - A two-entry skid buffer per eye, and pairs formed from the heads.
     - bench stalls
   * - DR-9
     - With four fraction bits and k = 6 a step toward a nearer +3 rounds
       to zero and the subtitle stays behind the video.
     - moderate
     - A nearer result is taken at once, and a farther one is approached
       with eight fraction bits and an arithmetic shift that always moves.
     - model tests; bench depth_steps
   * - DR-10
     - Near a region edge with a nonzero offset, the old mapping rules
       either leave columns unmapped or double them.
     - moderate
     - The mapping is defined from the video side: the highest region
       that contains the shifted position, else the default placement if
       that position lies in no region, else transparent.
     - bench sbs_edges; model tests
   * - DR-11
     - The reader runs ahead, so the first pixels of line y+1 were read
       from line y's buffer before the swap at the video's line end.
     - moderate
     - The swap and the completeness test happen at the reader's own line
       boundary.
     - bench late_dma
   * - DR-12
     - The fakeram Liberty already charges 1.345 pJ per clock edge, so
       adding the full estimate counts SRAM power twice.
     - moderate
     - The sign-off power adds only the remainder of each estimate over
       the workload's own SRAM activity, and idle SRAM clocks are gated.
     - sign-off power figures against the derivation in the specification
   * - DR-13
     - Complementary divider phases make group 0 fall as group 2 rises.
     - moderate
     - The gated one-hot scheme of DR-4 gives each group its own 0.625 ns
       pulse, so no two edges coincide.
     - shift stagger script at SS and FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Background at -20 stays reliable while an object at +50 enters the
       region. The window covers -52..11 and a fixed probe -20..43, so the
       object is never found.
     - serious
     - Successive probe lines step through every window nearer than the
       current one, up to +127. A probe without a reliable block leaves the
       base alone.
     - model tests; bench depth_steps
   * - R2-2
     - A surface at disparity 10.5 gives equal best SADs at 10 and 11, so
       any positive margin marks the clear match unreliable.
     - moderate
     - The runner-up is the lowest SAD at least two disparities from the
       best.
     - model tests; bench depth_steps
   * - R2-3
     - On a frame's last line the reader tests the next frame's line 0,
       which a DMA started by the end of write-back never sends, so the
       frame never drains. The first pixels of a frame were also read with
       old offsets.
     - serious
     - The frame height is programmed. The last line drains without a
       swap, and the configuration copy, the tracker update and the
       reader's refill all happen at the frame boundary, before the first
       pair of the new frame is taken.
     - bench late_dma
   * - R2-4
     - The shift counter is never cleared between loads because scan_en
       changes only with scan_clk stopped, and at power-up it may hold no
       bit or two. No port shows the phase.
     - serious
     - scan_en low clears the retimer and forces the counter to group 0
       asynchronously. The phase is brought out on scan_phase.
     - unit test of the shift clock generator; netlist shift simulation
   * - R2-5
     - Region 0 and region 1 share a rectangle, so region 0 owns no block
       and never gets a depth, and its panel is drawn behind the video.
     - moderate
     - A reliable block counts toward the frame result of every region that
       contains it, while ownership still picks its window.
     - model tests; bench overlap
   * - R2-6
     - An asynchronously asserted reset pulls ready and valid low inside a
       neighbour's setup window, which can corrupt the neighbour's state.
     - serious
     - Reset assertion is synchronised as well as release, and the ports are
       gated by the registered reset. The minimum reset length counts the
       added cycles.
     - bench reset_pclk, reset_ring; output timing in sign-off

Clock gating review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - An ICGx2 driving 16 flops over 25 um of wire (about 11 fF) gives an
       81 ps edge at SS, over the 60 ps clock transition limit; it stays
       under 60 ps only up to about 8 fF.
     - serious
     - After the first build of the trees, each gate steps up through
       ICGx3, ICGx4, ICGx5 and ICGx8DC until its output edge at SS is
       within 48 ps, and the trees are built again through the gates as
       sized.
     - check_clock_slew (every tree pin, gates and SRAM clock pins
       included, each mode at SS and FF); sign-off slew
   * - R3-2
     - With scan_en held at 1 the layout tool would drop the gate's rising
       arc, leave the gated flops without a shift clock and never repair
       their chain links.
     - none
     - No fault in the layout tool: it passes the rising edge with SE held
       at 1, as sign-off does. Only OpenROAD and OpenSTA drop it, and the
       project's timing scripts read copies of the sequential libraries
       without the arc condition (run r12).
     - make icg-case; sign-off slack in shift
   * - R3-3
     - An SRAM wrapper's ICGx2 driving the 25 fF macro clock pin gives an
       edge of about 190 ps at SS.
     - moderate
     - The wrapper gates are sized by the same step as the register gates.
     - check_clock_slew; sign-off slew
   * - R3-4
     - A leaf buffer that drives many gate clock pins (2 fF each, against
       0.45 fF for a flop) is overloaded if its cluster is sized in pins.
     - moderate
     - The tree builder sizes its cells by load, gates included; the
       derivation of the limit in the specification no longer counts
       pins.
     - check_clock_slew; sign-off slew
   * - R3-5
     - A late enable moved from a hold multiplexer to a gate's ENA meets
       the gate's setup (about 65 ps at SS) one gate delay before its
       flops' clock, some 75 ps earlier than the multiplexer's D setup.
     - moderate
     - Synthesis keeps the multiplexer where an enable is late (48 bits),
       and the clock-gating checks are timed and repaired in every mode
       at both corners like any other path; the budget table now lists
       them.
     - sign-off slack (clock-gating checks)
   * - R3-6
     - The steering values are gated, so they have no reset, and the first
       line after a pclk reset could be steered by values from before it.
     - none
     - No change: a gate keeps its registers' function (the equivalence
       check reads it as the enable that it replaces), and only registers
       without a reset are gated. The values carried no reset before the
       gates either.
     - bench reset_pclk and reset_pclk_long from a random start state;
       equivalence
   * - R3-7
     - Halving a spread bank can leave copies with one to three flops,
       which adds a 2 fF gate pin to the tree for less than a flop's worth
       of saving.
     - minor
     - No change. A floor of four flops a copy was tried (run r13c) and
       left seven flops over 140 um on one gate, with a 59 ps edge at the
       typical corner; the span limit governs, and small copies are the
       lesser cost.
     - scan stage report (gates split, copies added); check_clock_slew
   * - R3-8
     - In capture the reset ports reach some 10,300 bits at speed with no
       budget.
     - none
     - Already bounded: the capture constraints hold prst_n and
       ring_rst_n to one pclk period as asynchronous inputs that change
       only while the clocks are stopped, with that reason written.
     - sign-off slack in capture

Release 1.1 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - In the disparity steering, frame_near_valid is cleared by reset or
       the frame boundary and set by a reliable result. A gate that opens
       only on (result and reliable) or reset stays shut at the boundary,
       so an object at +40 in frame 1 holds the subtitle at +40 in every
       later frame. The luma line counters have the same form, and a proof
       against the new RTL alone accepts it.
     - serious
     - Each instanced gate opens on every condition that changes its
       register in release 1.0, D keeps release 1.0's priority, and the
       new RTL is proved equivalent to release 1.0's.
     - make equivalence-previous (and its self-test, which must fail on
       tests/cases/gate_missing_clear); bench depth_steps, workload and
       every run over several frames
   * - DR-15
     - The tracker's 72-bit frame result on one gate loads it with about
       32 fF of clock pins, and even ICGx8DC gives about 62 ps of edge at
       SS. The colour queue slots (128 bits) are wider.
     - serious
     - One gate drives at most 16 flops; a wider bank takes one gate per
       16 bits.
     - check_clock_slew on the routed layout, every mode at SS and FF;
       sign-off slew
   * - DR-16
     - The blend stages (about 1,100 bits) load in about 99.5% of
       workload cycles, so their gates add power at the workload and save
       it only in idle; a rule that lets the idle interval decide alone
       raises the workload's power.
     - serious
     - The figure to lower is the average power in use, with the
       workload's own power not above release 1.0's. Measured per
       instance (run r18) a gate costs 1.8 uW and a bit saves 1.7 uW at
       zero duty, and a bank is gated where its weighted saving is at
       least three times its gates' cost (specification, Clock gating).
       Every release 1.0 gate passes, so none was removed; the blend
       stages were not gated.
     - make power-use: per-gate duty and power at the workload and idle,
       before (r18) and after (r20f)
   * - DR-17
     - With the gates' flops stitched in a row, every gate copy keeps at
       least one scan link to another leaf, and about 650 more gates leave
       some 1,300 such links and about 3% of cell area in hold buffers.
     - serious
     - After the clock trees, each chain is stitched again in the order of
       its tree, latest-clocked branch first, so each link between leaves
       runs from a later-clocked flop to an earlier-clocked one; hold
       repair after the tree stage runs only where an end misses its
       margin.
     - make hold-buffer-paths before and after (runs r19 and the release
       1.1 layout, r20f: 7,409 to 3,422 buffers, scan links between
       leaves 2,951 to 85); check_hold_buffers; check-chain-description
       and check-scan-shift on the new order
   * - DR-18
     - The ring's register file (486 bits), status copy (144) and palette
       staging (24) on gates would hang off the ring mux through a gate,
       and the scan stage, which counts into group 3 only flops directly
       on that net, stops. ring_clk is 1/11 of pclk, so they would save
       about 0.05 mW.
     - moderate
     - The ring domain's banks keep their multiplexers.
     - the scan stage on the release 1.1 layout; check-chain-description
   * - DR-19
     - A 5% cut of the workload's power needs 4.1 mW; release 1.0's gates
       saved 0.5 mW, new bits at zero duty net about 1.3 mW, and the SRAM
       estimates (32 mW) cannot move.
     - serious
     - The target is 3% of the average power in use, measured the same
       way on release 1.0 and release 1.1.
     - make power-use on both layouts (r18 and r20f: 70.93 to 63.12 mW
       in use, 11% lower)

Release 1.1 specification review
--------------------------------

The changed sections of the specification (Clock gating, Scan structure,
Power in use and RTL freeze) were read against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - Walking a node's branches in turn does not make arrival fall along
       the chain: branch A (215, 190 ps) before branch B (205, 196 ps)
       gives a link from 190 to 205 ps. Kept first and last flops can run
       the wrong way too.
     - moderate
     - The specification no longer claims every link; hold repair after
       the tree stage adds delay where a link still misses.
     - make hold-buffer-paths (scan links between leaves, before and
       after); sign-off hold in shift at FF and SS
   * - R5-2
     - With scan_en at 1 the layout tool would see no shift clock at the
       13,006 gated flops, so shift hold repair could not see their links.
     - none
     - No change. Only OpenROAD and OpenSTA drop the rising arc; the
       layout tool passes the edge through a gate whose SE is held at 1
       (run r12, tests/cases/icg_shift).
     - make icg-case; sign-off hold in shift
   * - R5-3
     - A gate over bits with different enables (valid cleared on pop,
       bounds loaded on push) would load the bounds from the bus on a pop,
       with no hold branch.
     - moderate
     - No change to the rule: only registers whose every change opens the
       gate sit behind it, and the equivalence with release 1.0 fails on
       any bit that takes a value release 1.0 did not.
     - make equivalence-previous
   * - R5-4
     - A gate that misses the reset (a mid-frame prst_n pulse leaves the
       smoothed depth), a clear first reached 15,360 pairs after reset, or
       a reset term taken before the test bypass would pass a bounded
       proof, or one with test_mode or the resets held.
     - moderate
     - No change. The proofs hold only scan_en at 0; the resets and
       test_mode are free inputs, and a pass is a full proof by register
       correspondence, not a bounded one. The missing frame clear is the
       kept negative case.
     - make equivalence-previous and its self-test; bench reset runs in
       mid-traffic
   * - R5-5
     - The whole-layout cost already nets the clock net share that the
       per-bit saving counts, hold buffers are not clock cells, and 668
       cells over 441 gates give 10.1 uW a gate; a 16-bit bank at 70%
       weighted duty would then cost power.
     - moderate
     - The rule now asks for three times the cost per instance, and its
       result is judged by the power in use of the whole layout, release
       1.0 against release 1.1, measured the same way (70.93 against
       63.12 mW, runs r18 and r20f). No instanced gate has a weighted duty
       above 6.2%, far from the 70% case; with the layout's copies, 38
       gates save less than three times their cost, and none less than
       its cost.
     - make power-use on both layouts (r18 and r20f)
   * - R5-6
     - A bank loaded in nearly every workload cycle passes the weighted
       rule and still raises the workload's power.
     - minor
     - No instanced bank loads in nearly every workload cycle; the
       workload's power is judged by sign-off.
     - sign-off power; the per-gate duty table
   * - R5-7
     - Power in use was defined once with sign-off's workload figure and
       once with the busy window (68.93 against 70.93 mW for release 1.0).
     - minor
     - One definition, with the busy window; the workload limit is
       sign-off's figure against release 1.0's 82.5 mW.
     - make power-use; sign-off power
   * - R5-8
     - 594 Mpixel/s includes blanking; active video is 498 Mpixel/s, so
       the block waits about 55% of the time, not 46%.
     - minor
     - No change. The weights follow the requirements' figure for the
       offered rate, and the same weights judge both releases.
     - make power-use
   * - R5-9
     - An instanced gate fixed as ICGx2 on a spread 16-bit slice would
       miss the 60 ps edge.
     - minor
     - The specification now says that the layout copies and sizes
       instanced gates as it does inferred ones.
     - check_clock_slew every mode at SS and FF; sign-off slew
   * - R5-10
     - An ICG's enable needs 31 ps plus the gate's delay more than a
       multiplexer's D, and gains an OR level.
     - minor
     - No change; every gate's enable is timed by sign-off's clock-gating
       checks in every mode and corner.
     - sign-off slack (clock-gating setup and hold)
   * - R5-11
     - Group 3 has no next group for a gate that would overfill it.
     - minor
     - No change; the scan stage fills groups in turn with single flops
       and has kept the chains within one flop on every layout.
     - scan stage report (chain lengths); check-chain-description
