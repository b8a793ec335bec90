r08: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

``make signoff`` in a fresh clone of 24624bc with an empty build folder,
the repeat of r07 with the four stale pending rows removed and
runs/signoff.csv in place. The synthesised netlist and the routed DEF came
out identical to r06's and r07's. The sign-off run took 99 minutes (the
machine was shared with other runs for part of it)::

   PASS lock 2, placement 4, size 2, structure 6, design 14, grid 7, equiv 6,
        lvs 7, crossings 9, parasitics 3, electrical 19, slack 54,
        corners 14, macros 11, coverage 3, bench 16, rtl 6, power 4,
        exceptions 3, constrained 26, clocks 33, sdc 30, ir 2, routing 6,
        gatesim 24, drc 3, mutants 2, goals 2, record 18
   N/A  frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peony_s3d: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

Every figure equals r07's (record: 18 of 18 within 2% of runs/signoff.csv),
so r07's table and worst paths stand for this run. The six mutant
survivors of r07 were drawn again; r09 answers one of them.

The hand-off views and the project's own checks then ran in the same make,
with the same results as in r07 (SLVT 2.7%, hold buffers 1.46%, shift
groups 1.125 ns apart at SS and 1.187 ns at FF, shift IR 0.17%, 16 chains
flushed with no mismatch, no unknown control output after reset). The
clock slew script reported N/A in every mode and corner, since no SDC sets
a clock-path max transition. make exited 0 after 122 minutes.
