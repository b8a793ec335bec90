r06: denser power grid and scan port budgets
============================================

Commit bd77c33 (RTL unchanged since f87a48a), 48 candidates, die
249.0 x 201.4 um. Two failures of the whole sign-off run r05 led to this
layout: the static drop (3.21% on VDD and 2.78% on VSS against 2.4%) and
the scan ports, which had no budget in func and capture.

Scan ports
----------

scan_in and scan_out now take the DMA budgets against pclk in func and
capture (455 ps in, 410 ps out), with their driver and load in the sign-off
configuration. scan_en is held low in both modes, so these bounds only keep
every port timed. Chain ends in the ring domain are covered by the bound on
the crossings between ring_clk and pclk.

Power grid
----------

The r05 grid fed each 16 um bump into one M9 strap of 1.6 um, with M8 and
M9 straps 25 um apart for each net. To rank changes before a new layout, we
rebuilt the grid on r05's routed database in a scratch session and solved
the static drop with the router's grid analysis, with the kit's sheet and
via resistances, every cell's power from a uniform input activity scaled to
the workload's 82.9 mW, and the SRAMs at 31 mW. This scratch experiment is
not part of the flow and its script was not kept. It reads about 1.65 times
sign-off's figure on the r05 grid, so it served for ranking only.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop, scratch experiment
   * - r05 grid, r05 feed points
     - 5.31%
   * - M8/M9 straps 6.4 um apart, every strap under a pad fed
     - 2.49%
   * - as above, M7 at 5.4 um
     - 2.22%
   * - as above, M5 at 2.7 um
     - 1.68%

With the dense M8/M9 mesh the drop left at the worst points lay along the
cell rails at row ends beside the macros and the core's edges, where a rail
is fed from one side only. Halving the M5 pitch shortens those rail ends.
The layout takes all three changes. The bump array is now centred on the
die, and each pad feeds every strap of its net that it covers (12 or 13
points for each bump).

Flow
----

The flow's own timing (estimated parasitics, both corners loaded):

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at SS (ps)
     - hold at FF (ps)
     - shift setup at SS (ps)
   * - placement
     - +66.3
     - -
     - -
   * - scan chains
     - +61.9
     - -
     - -
   * - clock trees
     - +16.0
     - +5.1
     - +270.1
   * - global route
     - +18.3
     - +6.4
     - +265.0
   * - final
     - +22.4
     - +5.6
     - +271.1

Global routing left 72 gcell edges over their adjusted capacity, all with
free tracks, against 98 in r04, so the wider M5 and M7 grid cost no
routability. Detailed routing ended with no violation. 92,224 standard cells
and 14 macros are placed.

.. image:: r06_routed.png

The whole sign-off run on this layout is r07.
