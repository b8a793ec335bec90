r10: make signoff from a clean checkout of 4cf1da0, SIGNOFF PASS
================================================================

``make signoff`` in a fresh clone of 4cf1da0 with an empty build folder,
on a newly laid machine with signoff 1.6d. It repeats r08 on the commit
that holds the two bench cases of r09 (reset_pclk_long, reset_ring_cut),
so the whole sign-off run now covers the bench as it stands. The flow from
RTL to GDS took 12 minutes; the sign-off run took 103 minutes (other runs
shared the machine for part of it)::

   PASS lock 2, placement 4, size 2, structure 6, design 14, grid 7, equiv 6,
        crossings 9, lvs 7, macros 11, coverage 3, rtl 6, parasitics 3,
        electrical 19, slack 54, corners 14, power 4, bench 16, ir 2,
        routing 6, gatesim 24, exceptions 3, constrained 26, clocks 33,
        sdc 30, drc 3, mutants 2, goals 2, record 18
   N/A  frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peony_s3d: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

Figures from report.json of this run; each equals r07's and r08's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func and capture / shift
     - +24.1 ps / +271.6 ps
   * - hold slack at FF / SS, every mode
     - +5.7 ps / +17.3 ps
   * - static IR drop, VDD / VSS
     - 0.89% / 0.75% (at most 2.4%)
   * - power over the workload
     - 83.0 mW, of which 31.0 mW in the 14 SRAMs
   * - placed standard cells, cell area
     - 92,224, 14,880 um2 (die 249.0 x 201.4 um)
   * - synthesised cells
     - 82,887
   * - coverage, lines / branches
     - 99.2% / 98.3%
   * - mutants, all / control
     - 29 of 30 (one proved equivalent) / 16 of 20
   * - pixels per cycle over the workload, latency
     - 0.9945, 11 cycles
   * - router violations, DRC violations
     - 0, 0

The mutant survivors are the five that r09 lists (12, 91, 92, 103, 109),
drawn again. The record check found all 18 recorded figures within 2% of
runs/signoff.csv, so the file was not rewritten.

The hand-off views and the project's own checks then ran in the same make:
SLVT 2.7%, hold buffers 1.46% of cell area, shift groups 1.125 ns apart at
SS and 1.187 ns at FF with spreads of 33.3 and 16.8 ps, shift IR 0.17% on
both rails, 16 chains of 1,300 to 1,301 cells flushed with no mismatch,
no unknown control output after reset on the RTL and on the synthesised
netlist. The clock slew script reported N/A in every mode and corner,
since no SDC sets a clock-path max transition. make exited 0 after
139 minutes.

``bash .ci/run`` in a fresh clone of 9d0e0a7 (the commit that adds this
record), with an empty HOME and no lock folder beside the checkout, ran
``make ci`` to the end and exited 0 after 25 minutes.
