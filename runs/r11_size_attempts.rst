r11: three attempts at the size estimate
========================================

The specification plans about 50,000 placed instances; the design places
92,224 standard cells and 14 macros (r06). This record gives the three
attempts made at the count, each from a cause found in the netlist, and
why the estimate stays open.

Where the cells go
------------------

Read off the synthesised netlist of the clean build of 4cf1da0 (r10), by a
scratch script over the netlist that was not committed:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - registers
     - 20,829
   * - inverters whose input is a register's QN
     - 14,787
   * - registers whose D is driven by a gate that reads the register itself
       (the hold arm of an enable)
     - 15,302
   * - all cells, SRAM macros included
     - 82,901

ASAP7's flip-flops, plain and scan, give QN only, and the library has no
flip-flop with an enable pin. With the register names and polarity kept
for the equivalence and RTL checks, each register that logic reads costs
an inverter, and each register with an enable costs a multiplexing gate.
Registers, their inverters and their hold gates come to about 50,900
cells before any logic; the estimate does not allow for that.

Attempt 1: the candidate count (r01)
------------------------------------

CANDIDATES is set to 48, the lowest accepted setting: 84,676 cells in
synthesis against 90,840 at 64. Each step of 16 candidates moves the count
by about 6,000 cells.

Attempt 2: the fractional cell sizes
------------------------------------

The flow keeps the platform's bar on the fractional sizes (``*xp*``),
which holds the small inverting gates out. With the bar lifted in a
scratch copy of the flow settings (all else unchanged), synthesis gave
77,146 cells (-6.9%) and 11,014 um2 of standard-cell area. The floorplan
then stopped: the smallest core that holds the specified macro
arrangement leaves the cells under 47% utilisation, which the
specification sets. The count falls, but the floorplan target can't be
kept without another macro arrangement; not taken.

Attempt 3: clock gates for the enables
--------------------------------------

In a scratch copy, synthesis inferred clock gates (ICGx2, SE on scan_en
by the scan swap) for the registers' enables: 560 gates for 5,995 bits,
none over 12 bits. The scan grouping needed a change of its own (a gate
with its flops that would overfill a group is left to the next group).
Against the clean build of 4cf1da0 (r10), stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - r10 build
     - clock gates
   * - synthesis
     - cells
     - 82,901
     - 74,531 (-10.1%)
   * - floorplan
     - die (um)
     - 249.0 x 201.4
     - 245.4 x 198.5
   * - placement
     - func setup at SS (flow estimate)
     - +66.3 ps
     - +40.1 ps
   * - scan chains
     - func setup at SS (flow estimate)
     - +61.9 ps
     - +1.3 ps
   * - clock trees
     - func setup at SS / hold at FF
     - +16.0 / +5.1 ps
     - +14.0 / +5.8 ps
   * - clock trees
     - standard cells (taps aside)
     - 91,300
     - 84,068 (-7.9%)

The saving is 7,200 cells, and the count stays far above the estimate.
It is not taken, for a cause in the shift mode: scan_en is held at 1
there by case analysis, and the timer passes no rising edge through a
clock gate whose SE is held at 1. The 5,995 flops behind the gates then
have no shift clock arrival in the flow's timing, so their shift hold is
not repaired, and the project's shift-spacing script, run on the
placed clock-tree database, read no arrival for them (spread reported as
infinite). Gated registers would need their own shift-mode timing in the
flow and in that script first.

Result
------

The estimate stays open in ``signoff/pending`` with the figure of the
signed-off layout and the cause above. Neither attempt 2 nor attempt 3
changes the design or the flow of the repository; both were run in
scratch copies, and their settings are given here in full.
