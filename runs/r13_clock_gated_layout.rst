r13: the layout with register clock gates, the fixed outline and the ECO stage
=============================================================================

The flow of run r12's synthesis (441 inferred gates) on the outline frozen
with the RTL, with the clock transition limits in every mode and the new
ECO stage between detailed routing and the final stage. Three layouts were
run to the end; each row of the first table is one of them, and the last
one stands.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - tree skew at CTS (group 0 / 1 / 2 / 3)
     - largest register clock edge at CTS
     - flow setup / hold at the end (func, SS / FF)
   * - r13a
     - gates as synthesised
     - 89 / 63 / 20 / 23 ps
     - 301 ps
     - +11.6 / +7.8 ps
   * - r13b
     - gates whose flops span more than 25 um copied by location
     - 18 / 22 / 18 / 17 ps
     - 70 ps
     - +23.4 / +7.4 ps
   * - r13c
     - copies keep at least four flops (design review R3-7); gate sizing
       step added after the trees (it found nothing to size)
     - about 20 ps
     - within 48 ps
     - +29.8 / +7.0 ps

In r13a a gate drove its 16 flops wherever placement had put them, across
up to 228 um (half perimeter) for the worst gate, and the tree builder
reported 63 to 89 ps of skew in the two western groups and 300 ps edges
behind the gates. The gates follow their enables, which synthesis groups
by bit, while placement follows the data. Copying such gates by location
in the scan stage, before the groups are made, brought the skew back to
that of r10.

Before and after
----------------

r10 is the signed-off layout without register gates; r13c is this run.
Cell counts come from scripts/size_breakdown.py on the routed netlists,
power from scripts/power_breakdown.py on the instance power of sign-off's
power check (the SRAM remainders of the configuration, 14.86 mW, come on
top of both columns). Timing is sign-off's on r13c in a run of its slack,
electrical, power, IR and clock checks (``--only``, out folder
build/signoff/r13c); the project's own checks ran on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r13c
   * - synthesised cells
     - 82,901
     - 73,963
   * - placed standard cells (taps and fill left out)
     - 92,224
     - 89,879
   * - standard-cell area
     - 14,880 um2
     - 14,946 um2
   * - utilisation of what the macros and keep-out leave
     - 47.0% (die 249.0 x 201.4 um)
     - 43.9% (die 249.858 x 201.960 um)
   * - clock gates / tree buffers
     - 18 / 833
     - 573 / 1,027
   * - registers' QN inverters / enable hold gates
     - 14,550 / 14,849
     - 10,996 / 9,542
   * - hold buffers (share of cell area)
     - 2,694 (1.46%)
     - 7,317 (4.01%)
   * - power of the instances at the workload: all
     - 68.15 mW
     - 66.74 mW
   * - of which clock network (tree, gates, muxes, shift clock generator)
     - 13.05 mW
     - 16.73 mW
   * - of which registers
     - 30.07 mW
     - 24.88 mW
   * - setup, func and capture / shift, at SS
     - +24.1 / +271.6 ps
     - +35.8 / +250.7 ps
   * - setup, func and capture / shift, at FF
     - +209.4 / +643.4 ps
     - +228.0 / +639.7 ps
   * - hold at FF / SS, every mode
     - +5.7 / +17.3 ps
     - +7.0 / +22.0 ps
   * - shift groups' spacing (group 3 to 0), SS / FF
     - 1.125 / 1.187 ns
     - 1.073 / 1.160 ns
   * - largest spread in a group, SS / FF
     - 33.3 / 16.8 ps
     - 57.6 / 30.7 ps (group 0; groups 1 to 3 at 35.2, 34.8 and
       38.3 ps at SS)
   * - shift IR, VDD / VSS
     - 0.17% / 0.17%
     - 0.17% / 0.16% (17.95 mW)
   * - worst clock tree edge, SS / FF
     - not measured (no limit set)
     - 36.5 / 20.4 ps against 60 ps, every mode

The last four rows, in both columns, came from the project's own timing
checks, which then read no wire parasitics (run r14 found it). They are
wire-less figures and understate arrivals and edges; run r15 gives them
with the wires.

The gates save 10.8% of the synthesised cells and 2.5% of the placed
ones. Most of the difference goes to hold buffers: chain links between a
gated flop and a neighbour on another leaf needed hold delay about 30% of
the time, against 2% between two ungated flops, and hold repair at the
tree stage found 1,577 failing ends against 660 in r10. Repairing hold
from global routing on instead of at the tree stage (a scratch run) put
in 4,951 buffers at that stage and changed nothing else that mattered.
The registers' clock power fell by 5.2 mW, and the 573 gates, which see
every clock edge, added 3.7 mW to the clock network, so the instance power
fell by 1.4 mW (2%). Power and IR rest on the typical-only SRAM views and
on the SRAM power estimates.

ECO stage
---------

On the routed layout of r13c, ``make eco`` extracted the wires, found no
setup, slew or capacitance violation and no hold end under its margin,
and still padded 876 ends that met hold narrowly for coupling and
variation (the layout tool's own rule at a hold margin of zero or more).
It resized 127 cells, routed 1,920 nets again with no router violation,
and left setup at +29.8 ps and hold at +7.0 ps in the flow's own timing
(+29.6 and +6.3 before it). changes.txt in the stage folder lists every
cell that it added and resized.

Ready inputs
------------

The ready inputs were the worst func path of r10 (wb_r_ready to
u_pack.advance, +24.1 ps). In r13c they are no longer: the worst func path
is inside the estimator (+35.8 ps), the ready inputs are at +34.6 ps
(wb_l_ready) and +47.9 ps (wb_r_ready) in the flow's extracted timing,
their worst ends being the output registers (u_pack.out_entry). The other edge registers keep more margin:
+97.5 ps for the DMA inputs, +196.6 ps for the video inputs. The
remaining cause is hold delay, not logic or placement. Every end behind a
ready input needs about 30 ps of added delay at FF, because its input
budget has a minimum of 0 ps against the mean clock arrival, with OCV on
the whole clock path of both the reference and the capturing flop. Hold
repair puts it where all 70 ends share it, on the net right after the
port, so the setup paths through the same net pay it too, and it leaves
about 32 ps more hold slack than asked (padding for coupling). Two
attempts to take that surplus out made no gain: hold repair from global
routing on (+38.0 / +49.4 ps before detailed routing, against +40.0 /
+44.5 ps), and taking out hold buffers with over 20 ps of hold slack on
paths with under 60 ps of setup slack in the ECO stage before its hold
repair (29 taken out, +32.1 / +34.3 ps after it put its own back). Neither
is kept. The ready inputs' margin stays open in signoff/pending.

What was not run
----------------

These figures come from the main build, not from a clean checkout. Sign-off's
equivalence, RTL, gate-level simulation, crossings, structure, placement,
routing and macro checks then passed on r13c in a second ``--only`` run;
its goals check stopped only because the bench was left out of that run.
