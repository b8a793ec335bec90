Peony-S3D release notes
=======================

Release 1.2
-----------

Release 1.2 mends the handshakes between ring_clk and pclk around resets,
and keeps release 1.1's ports, reset bypass, testbench, clocks, modes and
hand-off views. Its RTL is frozen at 9674e8a, which also holds its
constraints, flow and sign-off configuration.

* A configuration write whose handshake is in progress when a pclk reset
  enters is applied after the reset to the reset pending copy; before,
  one acknowledged shortly before the reset was lost. A write whose
  handshake ended less than 3 pclk cycles before the reset may be applied
  as well.
* The first status word after a pclk reset always reaches the status
  registers; before, the ring's acknowledge of a transfer that the reset
  cut could stand in for it.
* The ring side ends a write's handshake when it sees the acknowledge, so
  the node refuses writes for a shorter time: with pclk at its period the
  workload's configuration, which had 70 writes refused and retried, now
  has none.
* ring_rst_n must stay low for 4 pclk cycles as well as 8 ring_clk cycles,
  with both clocks running, since the ring reset also clears the pclk
  side of the handshakes through a synchroniser on pclk.
* tests/units/ring/run.sh runs a new unit bench of the handshakes around
  resets and paused clocks, which fails on release 1.1's RTL.
* ``make equivalence-previous`` fails on this RTL at the handshake
  registers, as the change means it to. The rest of the RTL is the text
  that release 1.1 proved equivalent to release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r22a)
     - release 1.2 (r23b)
   * - setup at SS, func and capture / shift
     - +73.4 / +312.7 ps
     - +23.1 / +262.9 ps
   * - hold at FF / SS
     - +5.7 / +20.4 ps
     - +5.8 / +19.8 ps
   * - power in use, 0.54 x busy + 0.46 x idle (est.)
     - 64.25 mW
     - 64.23 mW
   * - power at the workload, sign-off (est.)
     - 76.20 mW
     - 76.60 mW
   * - placed standard cells
     - 76,859
     - 73,967
   * - hold buffers, share of cell area
     - 2.47%
     - 1.49%

Release 1.2 is signed off. ``make signoff`` from a clean checkout of
9674e8a ended SIGNOFF PASS, and every one of the project's own checks
passed after it (run r23b). ``signoff run signoff/peony_s3d.toml
--release`` on that build then ended SIGNOFF PASS as well (run r23c). The
figures above come from r23b; the README
gives them against the targets, and the run record of r23 gives every
result line.

Release 1.1
-----------

Release 1.1 keeps release 1.0's function, ports, reset bypass, testbench
and hand-off views, and changes how the registers are clocked and how the
chains are ordered. Its RTL is frozen at d9413e5, and its design, flow,
constraints and checks are those of commit 4ee5fae.

* Register banks with a synchronous reset and an enable that pay for a
  gate are clocked through gates instanced in their units' RTL: 605 gates
  over 7,011 bits, with at most 16 flops a gate, beside release 1.0's 441
  inferred gates. ``make equivalence-previous`` proves the RTL equivalent
  to release 1.0's with each gate read as its enable.
* The layout places every register gate at the centre of its flops, and
  after the clock trees stitches each chain in the order of its tree. Hold
  repair after the tree stage runs only where an end misses its margin. No
  chain starts or ends on a ring flop.
* The ECO stage makes a clock tree buffer one drive stronger where its
  routed branch gives a load pin over 56 ps of slew.
* ``make power-use`` measures the power of a busy and an idle window of
  the workload on the routed layout and each gate's duty, and
  ``make hold-buffer-paths`` traces each hold buffer to its path.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r16, r18)
     - release 1.1 (r22a)
   * - power in use, 0.54 x busy + 0.46 x idle (est.)
     - 70.93 mW
     - 64.25 mW
   * - power at the workload, sign-off (est.)
     - 82.55 mW
     - 76.20 mW
   * - placed standard cells
     - 90,262
     - 76,859
   * - hold buffers, share of cell area
     - 4.04%
     - 2.47%
   * - clock gates and copies
     - 686
     - 1,449
   * - setup at SS, func and capture / hold at FF
     - +26.0 / +7.0 ps
     - +73.4 / +5.7 ps

Release 1.1 is signed off. ``make signoff`` from a clean checkout of
4ee5fae ended SIGNOFF PASS, and every one of the project's own checks
passed after it (run r22a). ``signoff run signoff/peony_s3d.toml
--release`` on that build then ended SIGNOFF PASS as well (run r22b). The
figures above come from r22a; the README gives them against the targets,
and the run record of r22 gives every result line.

The chain order inside each chain has changed, so a tester must take the
new chain description; the ports and groups are as in release 1.0, and
the scan ports' places on the south edge follow the chain ends. The power
figures rest on the SRAM power estimates.

Release 1.0
-----------

Release 1.0 of Peony-S3D (``peony_s3d``) is the stereo format packer and
subtitle depth placer as one flat ASAP7 block: 48 disparity candidates,
pclk at 1.1 GHz at the slow corner, 14 SRAM macros, 16 scan chains on four
staggered group clocks, and sign-off in func, shift and capture. Its
design, flow, constraints and checks are those of commit d820cda. The
commits after it change only the README, ``doc/`` and ``runs/``.

Release 1.0 is signed off. ``make signoff`` from a clean checkout of
d820cda ended SIGNOFF PASS, and every one of the project's own checks
passed after it (run r16). ``signoff run signoff/peony_s3d.toml
--release`` on that build then ended SIGNOFF PASS as well (run r17). The
README gives the figures against the targets, and the run record of r16
and r17 gives the stage times and every result line.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, frozen at 964cedc with one later change
       (f87a48a, the reset bypass built from kit cells)
     - ``rtl/``
   * - reference model, testbench, unit benches, bench cases
     - ``model/``, ``tb/``, ``tests/``
   * - constraints by mode
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
   * - synthesis, floorplan, power grid, scan, placement, clock tree,
       routing, ECO and view scripts
     - ``flow/``, with the tool bindings in ``tools/``
   * - sign-off configuration, the specification's limits, open items
     - ``signoff/``
   * - the project's own checks and their bad inputs
     - ``scripts/``, ``tests/scripts/``, ``tests/cases/``
   * - specification, interface note, design review, integration notes
     - ``doc/``
   * - run records and the table of runs
     - ``runs/``

Hand-off views
~~~~~~~~~~~~~~

The views are built, not committed. ``make views`` writes them from the
final database, after the post-route ECO stage, to ``build/flow/views/``.
The integration notes give what each holds and leaves out.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - checked by
   * - layout
     - ``peony_s3d.gds``
     - the sign-off command (DRC, LVS)
   * - LEF abstract
     - ``peony_s3d.lef``
     - ``make check-lef-abstract``, against the routed DEF (size, pins with layer, side and shape,
       obstructions, the keep-out open on M1 to M4)
   * - netlist
     - ``peony_s3d.v``
     - the sign-off command (the bench on the final netlist, LVS)
   * - parasitics at SS and FF
     - ``peony_s3d_ss.spef``, ``peony_s3d_ff.spef``
     - read by the timing model check
   * - timing model for each mode at SS and FF
     - ``peony_s3d_<mode>_<corner>.lib``
     - ``make check-timing-models``: every port's setup, hold and clock to
       output against flat timing with the SPEF, within 5 ps
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the sign-off command (sdc, constrained, exceptions)
   * - chain description
     - ``peony_s3d.chains.json``
     - ``make check-chain-description`` against the stitched netlist, and
       the shift simulation, which reads it

Building
~~~~~~~~

The checkout builds everything from its own files and the installed
tools. The tools and their versions are listed in the tools note
(``tools/README.rst``), and the README lists the other packages.

#. Point ``build`` at a folder with about 6 GB free, or let make create
   it. Nothing under it is committed.
#. ``make signoff`` runs synthesis, floorplan, placement, scan, clock
   tree, global and detailed routing, the post-route ECO stage and the
   final stage to GDS, then the sign-off command, the views and the
   project's checks. In r16 the flow took 11 minutes, the sign-off run
   113 and the views and checks 53, on 8 threads and 6 sign-off jobs.
#. ``make views`` alone builds the flow to GDS and the views without the
   sign-off run.
#. ``signoff run signoff/peony_s3d.toml --release`` applies the release
   bars to a built layout.

Each stage reruns only when the content of its inputs changes. The layout
stages run with ``THREADS=8``, the default. Results repeat exactly at a
fixed thread count but not across thread counts, so the figures of the
README hold at 8 threads. ``bash .ci/run`` is the continuous integration
entry and runs the tests through placement in about 17 minutes.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The open items stand in ``signoff/pending`` with their figures, and the
run records give their causes.

* The ready inputs keep the least setup margin of the block's inputs
  (wb_l_ready, +33.1 ps at SS against about +97 ps for the DMA inputs),
  because every end behind them needs hold delay on the shared net after
  the port. Three attempts gained nothing (r13).
* The 10,345 register bits with a synchronous reset and an enable keep
  hold multiplexers instead of clock gates, because synthesis gates no
  enable that reads a top-level input behind the clock multiplexers
  (r12).
* Hold buffers are 4.04% of the cell area (7,409 cells), up from 1.46%
  before the clock gates. Chain links next to gated flops take part of
  them, and the rest of the cause is not found.
* Five mutants survive in the testbench, within the sign-off bars. No
  legal input that shows them was found (r09).
* The block holds about 90,000 placed standard cells, against the early
  estimate of about 50,000, which left out the inverter and hold gate
  that each register costs in this kit (specification, Size).

Figures that rest on the SRAMs' typical-only timing views (setup and hold
slack) or on the SRAM power estimates (power and IR drop) are estimates.
The timing models leave out path exceptions, clock uncertainty and the
delay derates, as the integration notes give. In capture the SRAM read
paths are not tested at speed, because test_mode bypasses the macros'
read data. The block was timed alone, with its port budgets, and not
with the SoC.
