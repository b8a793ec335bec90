# POWER IN USE
# Clock gate duty on the synthesized netlist, and power over a busy window
# of the workload and over its idle window on the routed layout, each from
# a gate-level run of the bench. The windows are bench time in ns: cycles
# 94,610 to 98,610 of the workload (frame 2) and cycles 193,110 to
# 194,910, after the last frame, with both video inputs and the DMA port
# idle while the status registers are read. They follow the bench's
# timeline, which moves with the configuration's ring traffic before the
# first frame.
POWER_DIR ?= build/power
POWER_CASE ?= workload
POWER_WORKLOAD_WINDOW ?= 86000.745:89636.745
POWER_IDLE_WINDOW ?= 175537.245:177173.445
POWER_SYNTH_NETLIST ?= build/flow/synth/$(DESIGN_TOP).v
POWER_FINAL_DIR ?= build/flow/final
POWER_PARASITICS ?= $(or $(wildcard $(POWER_FINAL_DIR)/$(DESIGN_TOP).tt.spef),extract)
POWER_SIGNOFF_TABLE ?= $(wildcard build/signoff/$(DESIGN_TOP)/power/instances.tsv)
POWER_THREADS ?= 4
POWER_UNANNOTATED_PERCENT ?= 1

.PHONY: power-use power-duty power-traces power-windows power-selftest

power-duty:
	python3 tests/power/run_activity.py --netlist $(POWER_SYNTH_NETLIST) --case $(POWER_CASE) --work $(POWER_DIR)/synth \
	  --threads $(POWER_THREADS) --idle-window $(POWER_IDLE_WINDOW) --duty $(POWER_DIR)/synth/duty.tsv

power-traces:
	python3 tests/power/run_activity.py --netlist $(POWER_FINAL_DIR)/$(DESIGN_TOP).v --case $(POWER_CASE) --work $(POWER_DIR)/final \
	  --threads $(POWER_THREADS) --idle-window $(POWER_IDLE_WINDOW) --duty $(POWER_DIR)/final/duty.tsv \
	  --trace workload $(POWER_WORKLOAD_WINDOW) --trace idle $(POWER_IDLE_WINDOW)

# Both windows run, even where the first one fails.
power-windows: $(MENDED_LIBERTY)
	@failed=0; \
	for window in workload idle; do \
	  export CHECK_DEF=$(POWER_FINAL_DIR)/$(DESIGN_TOP).def CHECK_PARASITICS=$(POWER_PARASITICS) CHECK_WORK=$(POWER_DIR) \
	    POWER_VCD=$(POWER_DIR)/final/$$window.vcd POWER_SCOPE=TOP/peony_s3d_tb/dut POWER_CLOCK=pclk \
	    POWER_TABLE=$(POWER_DIR)/$$window.tsv POWER_SEQUENTIAL=$(POWER_DIR)/$${window}_sequential.tsv \
	    POWER_UNANNOTATED_PERCENT=$(POWER_UNANNOTATED_PERCENT); \
	  { $(call openroad_check,scripts/power_window.tcl,$(POWER_DIR)/$$window.log,power_window_$$window); } || failed=1; \
	done; \
	exit $$failed

power-use: power-duty power-traces power-windows
	python3 tests/power/power_use.py --workload $(POWER_DIR)/workload.tsv --idle $(POWER_DIR)/idle.tsv \
	  --workload-sequential $(POWER_DIR)/workload_sequential.tsv --idle-sequential $(POWER_DIR)/idle_sequential.tsv \
	  --config signoff/$(DESIGN_TOP).toml $(if $(POWER_SIGNOFF_TABLE),--signoff $(POWER_SIGNOFF_TABLE)) \
	  --figures $(POWER_DIR)/figures.json
	python3 tests/power/gate_duty.py --netlist $(POWER_SYNTH_NETLIST) --duty $(POWER_DIR)/synth/duty.tsv \
	  --copies $(POWER_DIR)/final/duty.tsv --figures $(POWER_DIR)/figures.json --out $(POWER_DIR)/gates.tsv

# SELF-TEST
# Each power check must fail on its bad input.
power-selftest: $(MENDED_LIBERTY)
	SELFTEST_DIR=$(POWER_DIR)/selftest python3 -m unittest -v tests/power/test_power_checks.py
