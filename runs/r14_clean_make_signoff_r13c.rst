r14: make signoff from a clean checkout of 2d0064f, and what it showed
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 2d0064f (the
layout of r13c) with an empty build folder. The flow took about 16
minutes and the sign-off run 95 minutes, with other runs on the machine::

   PASS lock 2, placement 4, size 2, design 14, structure 6, grid 7,
        equiv 6, lvs 7, crossings 9, macros 11, parasitics 3, electrical 19,
        slack 54, corners 14, coverage 3, power 4, rtl 6, routing 6, ir 2,
        exceptions 3, constrained 26, clocks 33, sdc 30, bench 16,
        gatesim 24, drc 3, mutants 2, goals 3
   N/A  rebuilt, frozen, antenna, levels, faults, record (16 figures
        written to runs/signoff.csv)
   SIGNOFF PASS peony_s3d: 28 passed

Among its figures: setup +35.8 ps and hold +7.0 ps (every mode, worst
corner), power 81.6 mW, 73,949 synthesised cells, die 50,461 um2, and a
clock slew of 59.161 ps (bar 60 ps, at TT) at the clock pin of
u_luma_lines.write_word_left[2].

That last figure disagreed with the project's clock slew check, which
had read at most 36.5 ps at SS on every clock tree pin. OpenROAD, which
the project's timing checks run in, keeps what its extractor finds in the
database, and its timer sees the wires only once they are written out as
SPEF and read back. The checks had never done that, so the clock slew,
shift spacing and shift IR checks had all run without wire parasitics.
With the wires read back, the same pin reads 52.7 ps at TT, and the clock
slew check fails this layout at SS (63.7 ps, 2 pins over 60 ps). The gate
in front of it drove seven flops spread over 140 um: the floor of four
flops a copy, taken in r13c from design review finding R3-7, had kept
the scan stage from splitting it further.

Both are fixed in later commits: the checks read the extracted wires
back, and the copies have no floor again (the layout of r13b). The make
run was stopped during the project's checks, which would have run
without wires; the views and the rest of the checks did not run in it.
runs/signoff.csv was not taken from this run. Run r15 repeats this on the
fixed commit.
