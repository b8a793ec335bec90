# SIMULATOR
# The scan shift simulation and the reset check need four states. poppy
# compiles and runs in one call; the check scripts add a file list (-f) and
# plusargs.
FOUR_STATE_SIMULATOR := poppy sim --threads 4

# GATED FLOP IN SHIFT
# The case of tests/cases/icg_shift timed in the layout tool beside
# OpenROAD and OpenSTA, each variant in each tool.
.PHONY: icg-case
icg-case:
	CASE_TOOLS="laypnr openroad sta" sh tests/cases/icg_shift/scripts/run_timers.sh build/icg_case
	python3 tests/cases/icg_shift/scripts/summary.py build/icg_case
