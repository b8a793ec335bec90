r19: scan chains in the order of the clock trees, and hold repair only where an end misses
==========================================================================================

Release 1.0 (r16) carries 7,409 hold buffers, 4.04% of cell area, against
1.46% before the clock gates. Release 1.1 asks for at most 2.5%, with hold
at least +5 ps at FF in every mode and setup at least +20 ps at SS in func
and capture. r19 is the 1.0 RTL and synthesis with three changes to the
layout flow, run one after the other from r16's scan stage.

Where the buffers were
----------------------

``make hold-buffer-paths`` traces each hold buffer through the repeaters
after it to the timing ends that it delays, takes the end with the least
hold slack over the six scenes (three modes at SS and FF, routed wires
extracted), and reads that path's start. On r16's final layout:

.. list-table::
   :header-rows: 1

   * - end
     - start and clock nets
     - buffers
     - share of cell area
   * - scan input
     - flop on another leaf, a gate at either end
     - 1,997
     - 1.06%
   * - scan input
     - flop on another leaf, no gate
     - 954
     - 0.52%
   * - scan input
     - input port
     - 70
     - 0.04%
   * - functional input
     - flop on another leaf, a gate at either end
     - 1,507
     - 0.83%
   * - functional input
     - flop on another leaf, no gate
     - 391
     - 0.21%
   * - SRAM input
     - flop (the SRAM clocks are behind their wrappers' gates)
     - 1,238
     - 0.69%
   * - functional input
     - input port
     - 1,209
     - 0.67%
   * - output port, or an end on the same leaf
     -
     - 43
     - 0.02%
   * - all
     -
     - 7,409
     - 4.04%

Every end that needed a buffer lies on another leaf than its start, or
behind a port. The scene is func_fast or shift_fast for the links between
flops and func_slow for the input ports. The tree stage put in 4,513 of the
buffers (1,302 on scan links), and global routing and the ECO stage put in
the other 2,896 while only one end missed the 5 ps margin: hold repair
also pads every end that meets its margin narrowly.

A scan link between leaves loses hold slack to the capturing flop's later
clock and to the 5% derates on the clock paths below the node where the
two leaves part. The 1.0 chains ran by location through 7,339 changes of
leaf in 20,799 links, half of them towards a later clock.

Changes
-------

- r19a: after the trees are built and balanced, and before hold repair,
  flow/chain_order.tcl stitches each chain again. The chain keeps its
  flops, group, length, ports and first and last flop (so the rules on the
  ends still hold). The flops between go branch by branch below each tree
  node, the latest-clocked branch first by its flops' mean early arrival
  in shift, and each leaf's flops by location. Consecutive leaves then
  share most of their clock path and run from a later clock to an earlier
  one. A scratch run that sorted leaves by arrival alone, in windows of 12
  leaves along the old path, left 3,345 buffers at the tree stage against
  3,232 in tree order.
- r19b: global routing and the ECO stage run hold repair only when an end
  misses the 5 ps margin, so they no longer pad ends that meet it.
- r19c: the ECO stage's setup repair aims for 20 ps. r19a had lost setup
  (below) on a blend path whose launching flop is clocked 67 ps after the
  capturing one, and the flow had never asked for more than 0 ps.

Before and after
----------------

Flow figures are the stage reports on extracted wires (final stage, every
scene). Cells and cell area leave out taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r19a
     - r19b
     - r19c
   * - hold buffers after the tree stage
     - 4,513
     - 3,232
     - 3,232
     - 3,232
   * - hold buffers at the end (share of cell area)
     - 7,409 (4.04%)
     - 4,657 (2.64%)
     - 3,232 (1.81%)
     - 3,232 (1.81%)
   * - placed standard cells
     - 90,262
     - 87,368
     - not counted
     - 85,943
   * - cell area
     - 15,059.6 um2
     - 14,804.4 um2
     - 14,678.8 um2
     - 14,678.9 um2
   * - setup at SS, func / capture
     - +23.4 / +23.4 ps
     - +7.7 / +7.7 ps
     - +8.6 / +8.6 ps
     - +21.0 / +21.0 ps
   * - setup at SS, shift
     - +249.7 ps
     - +234.0 ps
     - +233.8 ps
     - +238.3 ps
   * - hold at FF, every mode
     - +7.4 ps
     - +7.3 ps
     - +5.9 ps
     - +5.9 ps
   * - hold at SS, every mode
     - +21.7 ps
     - +21.5 ps
     - +20.5 ps
     - +20.5 ps
   * - scan link length (sum of distances between successive flops)
     - 36.8 mm
     - 48.3 mm
     - 48.3 mm
     - 48.3 mm

r19c by scene, from build/flow/final/scenes.txt:

.. list-table::
   :header-rows: 1

   * - scene
     - setup
     - hold
   * - func_slow
     - +21.03 ps
     - +20.45 ps
   * - func_fast
     - +240.16 ps
     - +5.91 ps
   * - shift_slow
     - +238.31 ps
     - +20.45 ps
   * - shift_fast
     - +638.98 ps
     - +5.91 ps
   * - capture_slow
     - +21.03 ps
     - +20.45 ps
   * - capture_fast
     - +240.06 ps
     - +5.91 ps

The breakdown of r19c's 3,232 buffers:

.. list-table::
   :header-rows: 1

   * - end
     - start and clock nets
     - r16
     - r19c
   * - scan input
     - flop on another leaf
     - 2,951
     - 24 (0.01%)
   * - scan input
     - input port
     - 70
     - 64 (0.04%)
   * - functional input
     - flop on another leaf, a gate at either end
     - 1,507
     - 856 (0.48%)
   * - functional input
     - flop on another leaf, no gate
     - 391
     - 251 (0.13%)
   * - SRAM input
     - flop
     - 1,238
     - 983 (0.57%)
   * - functional input
     - input port
     - 1,209
     - 1,046 (0.59%)
   * - output port, or an end on the same leaf
     -
     - 43
     - 8

The chains are longer by a third in wire: 290 links are over 20 um
(11.9 mm between them) against 171 (5.3 mm), where the order moves from
one branch of a tree to the next. Global routing still overflowed fewer
edges than in r16: 91 gcell edges over the adjusted capacity after its
repair in r19c, against 152.

What remains
------------

The 3,232 buffers of r19c are the tree stage's own, and none of their
kinds depends on the chain order:

- Input ports (1,046): every end behind a ready or valid input needs
  delay at SS, because its input budget has a minimum of 0 ps against the
  mean clock arrival with the derates on the whole clock path (run r13,
  Ready inputs). This is a matter of the port constraints and predates
  the gates.
- Flops on another leaf with a gate at either end (856 functional, 983
  into SRAMs): the gate adds a stage below the point where the two clock
  paths part, and the SRAM clocks sit behind their wrappers' gates. The
  fix at the cause is in the trees: build each gate's leaf under the same
  buffer as the ungated flops that it talks to, or hold the skew between
  a gate's leaf and its neighbours, which the tree builder now bounds only
  at 30 ps.
- Release 1.1's further gates (about 650 at 16 flops) add leaves. Their
  scan links follow the tree order like the rest; their functional paths
  to other leaves would add about 1.3 buffers a gate at r19c's rate (856
  over 668 gates and copies), about 0.5% of cell area.

Sign-off timing
---------------

``signoff run signoff/peony_s3d.toml --only slack`` on r19c (out folder
build/signoff/r18_slack) passed 54 of 54 items in 35 minutes, with setup
+25.3 ps and hold +5.5 ps, against +26.0 and +7.0 ps for r16. Paths that
touch the SRAMs are estimates, since their timing views are typical only.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +25.3 ps
     - +20.2 ps
     - +241.6 ps
     - +5.5 ps
   * - shift
     - +243.2 ps
     - +20.2 ps
     - +640.2 ps
     - +5.5 ps
   * - capture
     - +25.3 ps
     - +20.2 ps
     - +241.6 ps
     - +5.5 ps

Hold at FF meets release 1.1's +5 ps by 0.5 ps. Without the padding the
layout keeps no more than the tree stage's margin, less what routing
costs, so a later layout can fall below the target; the ECO stage then
repairs hold again, with the padding.

Project checks on r19c
----------------------

- make check-hold-buffers: 1.81% of cell area in 3,232 instances, PASS.
- make check-chain-description on the final stage's description (the
  hand-off views were not built): 16 chains, 20,815 cells, 0 differences,
  PASS. Every chain keeps its members, group, length and first and last
  flop, compared with the scan stage's description.
- make check-scan-shift: 16 chains of 1,300 to 1,301 cells, 62,609 bits
  compared, 0 mismatches, PASS.
- make check-clock-slew: worst 53.6 ps at SS and 34.3 ps at FF against
  60 ps in every mode, PASS.
- make check-stagger: spacing 1.152 ns at SS and 1.198 ns at FF, spread
  25.7 and 13.4 ps, PASS.

The flow's results do not depend on the thread count: the ECO stage run
again with 5 threads instead of 4 wrote the same database byte for byte.

What was not run
----------------

The whole sign-off run, the hand-off views and their checks, the shift IR
check and power. r19b's placed cells were not counted. r19a and r19b were
not taken through sign-off.
