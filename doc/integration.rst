Peony-S3D integration notes
===========================

Peony-S3D (``peony_s3d``) is one flat ASAP7 block with 14 SRAM macros. The
SoC places it as a hard macro, brings pclk, ring_clk and scan_clk to its
south edge, feeds its supply from bumps onto M9 and connects the video,
DMA, write-back, ring and test ports. These notes give what the SoC team
needs for that. What each port carries is in the Peony-S3D interface note,
and the budgets behind the timing models are in the Timing budgets section
of the Peony-S3D specification.

Figures from sign-off runs carry the run's name. They come from r15, the
whole sign-off of the layout with the inferred clock gates, the frozen
outline, the slew limits and the post-route ECO stage, unless the row
says otherwise. r16, the clean build of release 1.0, gave the same
layout and the same figures.

Release 1.1 keeps the footprint, pins, power grid, clocks, modes and
views of release 1.0. What changes for the SoC, from run r22a (the clean
build of release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r15, r16)
     - release 1.1 (r22a)
   * - power at the workload, typical corner (est.)
     - 82.5 mW
     - 76.2 mW
   * - power in use, 0.54 x busy + 0.46 x idle (est.)
     - 70.9 mW
     - 64.3 mW
   * - register clock gates and copies
     - 441 inferred, 227 copies
     - 441 inferred, 605 instanced, 385 copies
   * - shift groups' spacing, SS / FF
     - 1.150 / 1.195 ns
     - 1.139 / 1.195 ns
   * - spread inside a group, SS / FF
     - 26.3 / 14.5 ps
     - 28.2 / 18.0 ps
   * - chain order
     - by location
     - by clock tree after the tree stage (see Chains and stagger)
   * - scan ports on the south edge
     - below each chain's end
     - below each chain's end, clear of the keep-out; no chain starts or
       ends on a ring flop

Release 1.2 keeps release 1.1's footprint, pins, power grid, clocks,
modes and views. For the SoC it changes the ring reset's minimum length
(4 pclk cycles as well as 8 ring_clk cycles, step 3 of the power-up
sequence) and what a reset of one domain does to a transfer between the
domains (specification, Resets). Its layout, from run r23b (the clean
build of release 1.2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r22a)
     - release 1.2 (r23b)
   * - power at the workload, typical corner (est.)
     - 76.2 mW
     - 76.6 mW
   * - power in use, 0.54 x busy + 0.46 x idle (est.)
     - 64.3 mW
     - 64.2 mW
   * - shift groups' spacing, SS / FF
     - 1.139 / 1.195 ns
     - 1.134 / 1.185 ns
   * - spread inside a group, SS / FF
     - 28.2 / 18.0 ps
     - 33.3 / 18.9 ps
   * - setup at SS, func and capture / shift
     - +73.4 / +312.7 ps
     - +23.1 / +262.9 ps
   * - hold at FF / SS
     - +5.7 / +20.4 ps
     - +5.8 / +19.8 ps

The tables below keep release 1.0's figures where later releases' were
not measured again, and the Latest figures section gives release 1.2's.

Footprint
---------

The outline is fixed. The core is a whole number of sites and rows, with
2.16 um between core and die on every side. The origin is the die's
southwest corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 249.858 x 201.960 um
   * - core
     - 4,547 sites of 0.054 um by 732 rows of 0.270 um (245.538 x 197.640 um)
   * - southeast keep-out
     - x from 199.886 to 249.858 um, y from 0 to 40.392 um
   * - macros
     - ten fakeram_256x128 and four fakeram7_256x32, each with a 2 um halo
   * - placed standard cells, cell area (r15)
     - 90,262 and 15,060 um2, with 73,949 cells after synthesis
   * - utilisation of what macros, halos and keep-out leave (r15)
     - 43.9%

Keep-out
~~~~~~~~

The southeast corner, a fifth of the die's width by a fifth of its height,
is left to the SoC's thermal sensor and process monitor. The block places
no cell there and no metal on M1 to M4, cell rails included. Its metal
over the keep-out is on M5 and above only: the power grid straps on M5 to
M9, and signal wires on M5 to M7 where the router takes them. One VDD bump
stands over the keep-out (see Supply).

The SoC may therefore place its sensor cells in the keep-out and wire them
on M1 to M4, reaching them across the die's south and east edges there,
which carry no pins. It must not place metal on M5 or above in the
keep-out. The LEF abstract leaves M1 to M4 open over the keep-out and
obstructs M5 to M9, and the step that writes the abstract fails when any
M1 to M4 shape of the abstract lies in the keep-out.

Pins
~~~~

Pins sit on the die edge, with horizontal layers on the west and east
edges and vertical layers on the north and south edges. No pin lies on an
edge of the keep-out. The ranges below follow from the floorplan rules on
the fixed outline, and the LEF abstract gives each pin's position.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - range
   * - west
     - ``vin_l_*``, ``vin_r_*``
     - 68
     - M4, M6
     - the whole edge
   * - north
     - ``dma_*``
     - 132
     - M5, M7
     - x from 142.8 um (2 um west of the plane buffers) to the east corner
   * - east
     - ``wb_l_*``, ``wb_r_*``
     - 72
     - M4, M6
     - y from 42.4 um (2 um above the keep-out) to 67.8 um (2 um below the
       palettes)
   * - south
     - ``pclk``, ``prst_n``, ``ring_*``, ``scan_*``, ``test_mode``
     - 61
     - M5, M7
     - x from 0 to 197.9 um (2 um west of the keep-out)

Signals use M1 to M7 only. VDD and VSS are pins on every M9 strap of
their net.

Supply
------

The block has one supply pair, VDD and VSS. M1 and M2 carry the cell
rails, M5 to M7 carry straps, and M8 and M9 carry power only, as a mesh of
1.6 um straps at 6.4 um for each net, VDD and VSS alternating. The SRAMs'
M4 supply rails are joined from M5. The Power grid and IR drop section of
the specification gives every layer's widths and pitches.

The grid is fed by bumps on a 50 um pitch in a checkerboard of VDD and
VSS. The array is centred on the die, five columns by four rows on the
fixed outline, and the SoC's bumps must stand at these centres for the
figures below to hold.

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - x = 24.929
     - 74.929
     - 124.929
     - 174.929
     - 224.929
   * - 175.980
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125.980
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75.980
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25.980
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD (over the keep-out)

Each 16 um bump pad lands on each M9 strap of its net that it covers
(two or three). Sign-off feeds the grid at five points along each of
those straps under the pad, and the shift IR check reads the same points.
The flow writes these feed points from the outline and the routed straps,
so a change to the bump array means a new IR run.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - power
     - drop VDD / VSS
     - limit
     - run
   * - sustained workload, typical corner
     - 82.5 mW, of which 31.0 mW in the 14 SRAMs
     - 0.84% / 0.73%
     - 2.4%
     - r15
   * - shift, half the flops toggling at 200 MHz, 0.2 mW for each SRAM
     - 20.8 mW
     - 0.20% / 0.20%
     - 3%
     - the project's shift IR check on the r15 layout (main build)

The power and drop figures rest on the SRAM power estimates, and the
workload power on the typical-only SRAM views as well (see Estimates).

The drop is static and counted from the bump feed points on M9 down to
the cell rails. Of the SoC's supply budget the block takes 3% per rail at
1.25 times the workload's power, which is 2.4% at the workload's
power. Inside the block we share that out as about 1.2% from the bumps to
M7, 0.8% from M7 to the rails and 0.4% margin. The drop above the bumps
(package, bumps and the SoC's distribution) is not in these figures
and adds to them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - runs in
   * - ``pclk``
     - 1.1 GHz
     - the SoC's pixel clock
     - func, capture
   * - ``ring_clk``
     - 100 MHz
     - the register ring
     - func, capture
   * - ``scan_clk``
     - 800 MHz
     - the test controller's shift source
     - shift

The three clocks are asynchronous to each other. pclk and ring_clk have
no fixed ratio, and either may slow down or stop for a while without
breaking the handshakes between them. scan_clk only drives the shift clock
generator, which makes the four 200 MHz group clocks inside the block.
Outside its modes each clock must be held low: scan_clk in func and
capture, pclk and ring_clk through a shift. The block multiplexes each
group's clock tree between pclk and its shift clock, and the ring domain
between ring_clk and group 3's shift clock, on scan_en.

Each mode's constraints limit transitions to 60 ps on every clock path
and to 250 ps elsewhere, and they model every input as driven by a BUFx2.
The SoC should bring the three clocks to the ports with edges no slower
than that.

Resets
------

``prst_n`` resets the pclk domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous at the port. Each passes a two-flop
synchroniser on its clock on assertion as well as on release, so a
domain enters reset on the second rising edge after its input falls and
leaves it on the second rising edge after its input rises. A reset
asserted while its clock is stopped therefore takes effect only once the
clock runs, and the ports keep their values until then.

The power-up sequence is:

1. Hold ``scan_en``, ``test_mode`` and ``scan_clk`` low. scan_en low also
   clears the shift clock generator.
2. Start pclk and ring_clk.
3. Hold ``prst_n`` low for at least 8 pclk cycles and ``ring_rst_n`` low
   for at least 8 ring_clk cycles and 4 pclk cycles, with both clocks
   running. The ring reset also clears the pclk side of the handshakes
   between the domains. The two resets may overlap in any way.
4. Release both, program the block over the ring, then start the plane
   DMA and the video.

Either domain may also be reset alone, for example in mid-traffic, with
the lengths and running clocks of step 3. The
Resets section of the specification gives what such a reset keeps and
loses, and what software writes again afterwards.

.. list-table::
   :header-rows: 1

   * - ports
     - during the domain's reset
     - after it ends
   * - ``vin_l_ready``, ``vin_r_ready``
     - low
     - high from the first cycle. Pairs are taken and dropped until one
       arrives with its left sof high.
   * - ``dma_ready``
     - low
     - high from the second cycle, both plane buffers being empty
   * - ``wb_l_valid``, ``wb_r_valid``
     - low
     - low until the first packed pixel of a new frame
   * - ``wb_*_data``, ``wb_*_tag``
     - not defined (valid is low)
     - not defined while valid is low
   * - ``ring_out_data``, ``ring_out_strobe``
     - every byte passes unchanged, two ring_clk cycles late
     - the same delay. A packet whose first byte arrives in the first
       cycle after the reset is served, and one that began during the
       reset passes unchanged.

In test_mode the synchronisers are bypassed and the reset inputs act
directly, still as synchronous resets, and the ready and valid outputs
follow them at once. The tester holds both resets steady through a shift
and around capture, and changes them only with the clocks stopped.

Test
----

Every functional register is a scan flop. The modes are set by two static
inputs, which change only while pclk, ring_clk and scan_clk are all
stopped low.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - pclk, ring_clk
   * - shift
     - 1
     - 1
     - scan_clk, through the shift clock generator
   * - capture
     - 0
     - 1
     - pclk and ring_clk pulses at speed

Shift
~~~~~

The shift clock generator is a one-hot four-state counter on scan_clk,
enabled by scan_en after two scan_clk flops. Each scan_clk high half
clocks one group in turn (0, 1, 2, 3, 0, ...), so each group's shift clock
runs at 200 MHz and group g rises 1.25 g ns after group 0. A load runs as
follows:

1. With every clock stopped low, raise ``test_mode`` and ``scan_en``.
2. Run scan_clk. The first two cycles retime scan_en and clock no group.
   The third cycle's high half clocks group 0, every load starting there.
3. ``scan_phase`` bit g is high in the scan_clk cycle whose high half
   clocks group g, so the tester can track which group the next pulse
   clocks. The shift constraints leave the tester the last 500 ps of each
   1.25 ns cycle to sample it.
4. Chains 4g to 4g+3 belong to group g. Their ``scan_in`` bits are driven
   and their ``scan_out`` bits strobed against group g's clock, within
   the 2 ns each way that the specification's Timing budgets give each
   port in shift. One shift of all 16 chains takes four scan_clk cycles,
   so a load of n bits takes 4n + 2 cycles.
5. Stop scan_clk low. Lowering scan_en clears the generator back to
   group 0.

While scan_en is high the SRAMs are not enabled, so their contents stay.
The kit's scan flop has QN only, so every stage of a chain may invert. The
tester takes each chain's inversions from the chain description.

Clock gates
~~~~~~~~~~~

Two kinds of ICG clock gate serve the register banks. Synthesis puts one
in front of each bank that shares a plain enable, with at least 4 and at
most 16 flops behind each gate, and the RTL instances one for each bank
with a synchronous reset and an enable that pays for its gate (605 gates
over 7,011 bits, at most 16 flops each; see the specification, Clock
gating). The layout copies a gate whose flops spread and places every
gate at the centre of its flops. The test enable (SE) of every such gate
is on scan_en, so all of them are open through a shift and every chain
shifts whatever the functional enables hold. In capture scan_en is low,
and each gate follows its functional enable. The ring domain's registers
and banks narrower than 8 bits keep hold multiplexers. The SRAM wrappers'
gates also open on scan_en, while the four gates inside the shift clock
generator keep their test enable low.

Chains and stagger
~~~~~~~~~~~~~~~~~~

There are 16 chains, four in each of four groups, with lengths that differ
by at most one. Groups are made by location after global placement:
groups 0 and 1 on the west side (south, north), groups 2 and 3 on the
east side (north, south), and the ring domain in group 3. A clock gate and its
flops always fall in one group. The flops of the shift clock generator and
of the two reset synchronisers are not scan flops and lie on no chain.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
     - run
   * - chains
     - 16 of 1,300 to 1,301 cells
     - lengths within one
     - r15
   * - spacing of consecutive groups, SS / FF
     - 1.150 ns / 1.195 ns
     - at least 1.0 ns
     - r15
   * - arrival spread inside a group, SS / FF
     - 26.3 ps / 14.5 ps
     - at most 80 ps
     - r15

After the clock trees are built, each chain's flops between its first and
last are stitched in the order of the group's tree, latest-clocked branch
first, so the order inside a chain follows the clock tree rather than the
location alone. The tester takes the order from the chain description. No
chain starts or ends on a ring flop, so in func and capture the scan ports
meet only pclk flops.

The chain description (``peony_s3d.chains.json``) is written from the
routed layout by tracing each chain from ``scan_in[i]`` to
``scan_out[i]``. For each chain it gives the chain number, group, ports,
length and cells in order from scan_in, each cell with its instance name
and whether the value stored in it reaches the next cell (or scan_out)
inverted. It also lists every non-scan flop. scan_in always reaches the
first cell without inversion.

Capture
~~~~~~~

Capture runs with scan_en low and test_mode high, and the tester pulses
pclk and ring_clk at their functional periods. In test_mode the SRAM
wrappers return the write data in place of the macros' read data, so
capture never reads an uninitialised word. The SRAM read paths (macro
clock to output and the logic behind it) are therefore not tested at
speed in capture. They are timed in func mode only. The address, data
and enable paths into the macros are timed in capture.

Timing models
-------------

``make views`` writes the hand-off views from the final database, which
follows the post-route ECO stage (``make eco``). They are written to
``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - LEF abstract
     - ``peony_s3d.lef``
   * - layout, netlist
     - ``peony_s3d.gds``, ``peony_s3d.v``
   * - parasitics
     - ``peony_s3d_ss.spef``, ``peony_s3d_ff.spef``
   * - timing models
     - ``peony_s3d_<mode>_<corner>.lib`` for func, shift and capture at
       ss and ff
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
   * - chain description
     - ``peony_s3d.chains.json``

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF at
0.77 V and 0 C. Each model is written in a separate session from the
routed block, its extracted parasitics and the mode's constraints, with
propagated clocks, so the arcs at each port include the block's clock
insertion delay from the clock port. The platform holds one extraction
model, so the two SPEF files hold the same values.

The models leave out:

* the ``set_driving_cell`` lines, which are stripped from each mode's
  constraints before the model is written, so that the driver is not
  counted into each input arc. The SoC's timing gives the real driver.
* path exceptions given with ``-to`` or ``-through``. In func and capture
  these are the maximum-delay bounds on the crossings between pclk and
  ring_clk, so a port path that crosses between the two clocks is
  modelled without its bound.
* clock uncertainty, which the SoC applies at its level.
* the cell derates on delay arcs. The clock-to-output and combinational
  arcs carry nominal delays, while the setup and hold constraints at the
  inputs include the 5% early and late derates of the constraints. The
  SoC applies its own derate to the block's arcs.

The output arcs are indexed by the load on the port, and that axis starts
at the capacitance of the block's own wire to the pin, which the model
gives as the pin's capacitance (up to about 11 fF, on the scan outputs).
A timer that leaves the pin capacitance out of the net load reads such an
output up to about 36 ps too early at SS.

Each model holds its mode's case analysis on scan_en, test_mode and the
idle clocks, so it is valid in that mode only.

The project's own checks compare each model with flat timing of the
routed block with its SPEF, in every mode at both corners. The flat run
reads the same constraints without the driving cells, and for every port
it compares the setup and hold constraint at each input and the clock to
output delay at each output with the model's arcs, scaling the model's
delay arcs by the derates. The check fails on any difference beyond 5 ps,
half the hold uncertainty. The layout tool's own timer treats gate inputs
that carry the same signal as switching together, which made the ready
inputs' hold constraint 14 ps larger than OpenSTA's flat figure; the
models are therefore written with every input timed alone.

For flat timing of the block inside the SoC, note that some versions of
OpenSTA disable the unconditional rising CLK to GCLK arc of the kit's ICG
cells whenever SE or ENA is held at 1, because a conditional falling arc
is then enabled. With scan_en held at 1 in shift, every flop behind a
clock gate then loses its shift clock. Our timing checks read a copy
of the kit's sequential Liberty with the ``when`` condition removed from
that falling arc, as the sign-off command does, and a flat shift run at
the SoC needs the same copy or a timer that keeps the rising arc.

Latest figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup slack at SS, func and capture / shift
     - +23.1 ps / +262.9 ps
     - r23b
   * - hold slack at FF / SS, every mode
     - +5.8 ps / +19.8 ps
     - r23b
   * - worst setup paths, func and capture
     - ``wb_r_ready`` to ``u_pack.out_entry[1][30]`` (+23.1 ps), then
       inside the estimator (+30.7 ps) and the blend (+32.2 ps)
     - r23b
   * - clock slew at clock tree pins, SS / FF
     - 50.5 ps / 37.8 ps
     - r23b
   * - SLVT share of cells
     - 4.1%
     - r23b
   * - hold buffers, share of cell area
     - 1.49%
     - r23b
   * - placed standard cells, cell area
     - 73,967 and 14,197 um2, with 63,179 cells after synthesis
     - r23b

The setup and hold slacks are estimates in that they include SRAM paths
timed with typical-only views (see Estimates).

Estimates
---------

Figures in these notes that rest on the following estimates say so:

* The SRAM Liberty views are typical only, and the same view serves the
  SS and FF corners. The constraints derate the SRAMs' delays by 10%
  early and late, twice the 5% on the characterised cells. Every setup and
  hold figure that covers an SRAM path is an estimate in that respect.
* The SRAM power is an estimate: 2.0 mW for each 256 x 128 and 3.0 mW
  for each 256 x 32 at the workload, and 0.2 mW each in shift. Sign-off
  adds to the Liberty power only the remainder of each estimate over the
  workload's own accesses, as the specification's Power grid and IR drop
  section derives. The SRAM power, the total power and both IR figures
  rest on these estimates.

Not checked
-----------

* The timing model comparison of r15 is given in that run's record; it
  compares the models with OpenSTA's flat timing only.
* The SRAMs have no layout in the GDS. Each stands as an
  empty cell under its macro name (``fakeram_256x128``,
  ``fakeram7_256x32``), so DRC and LVS treat them as black boxes, and the
  SoC's merge must bring in the real macro layouts.
* Only static IR drop was analysed, at the typical corner. Dynamic drop
  and the SoC's drop above the bumps were not.
* The SRAM read paths are not tested at speed in capture (see Capture).
* No thermal analysis was made for the keep-out or the sensor beside it.
