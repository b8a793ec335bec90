# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each check prints
# one result line and fails on a miss and when it cannot run.
CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
include tools/checks.mk

DESIGN_TOP ?= peony_s3d
CANDIDATES ?= 48
export FLOW_HOME ?= /opt/orfs/flow
SCRIPT_CHECK_DIR := build/checks
CHECK_TIMEOUT ?= 3600

.PHONY: check-scripts check-vt check-hold-buffers check-stagger check-clock-slew check-ir-shift \
  check-scan-shift check-reset-x check-reset-x-netlist check-lef-abstract check-timing-models \
  check-chain-description check-scripts-selftest

# INPUTS
# The routed layout by default. CHECK_STAGE=place (or cts, groute) judges
# an earlier stage, with wires estimated from the placement.
CHECK_STAGE ?= final
CHECK_LAYOUT_DIR ?= build/flow/$(CHECK_STAGE)
CHECK_DEF ?= $(CHECK_LAYOUT_DIR)/$(DESIGN_TOP).def
CHECK_NETLIST ?= $(CHECK_LAYOUT_DIR)/$(DESIGN_TOP).v
CHECK_CHAINS ?= $(CHECK_LAYOUT_DIR)/$(DESIGN_TOP).chains.json
CHECK_SYNTH_NETLIST ?= build/flow/synth/$(DESIGN_TOP).v
CHECK_MODES ?= func shift capture
CHECK_SHIFT_SDC ?= constraints/shift.sdc

# The hand-off views and the routed layout that they were written from.
CHECK_VIEWS_DIR ?= build/flow/views
CHECK_FINAL_DIR ?= build/flow/final
CHECK_LEF ?= $(CHECK_VIEWS_DIR)/$(DESIGN_TOP).lef
CHECK_FINAL_DEF ?= $(CHECK_FINAL_DIR)/$(DESIGN_TOP).def
CHECK_FINAL_NETLIST ?= $(CHECK_FINAL_DIR)/$(DESIGN_TOP).v
CHECK_CHAIN_DESCRIPTION ?= $(CHECK_VIEWS_DIR)/$(DESIGN_TOP).chains.json
CHECK_MODEL_TOLERANCE ?= 5

# Supply feed points (lines of net, x and y in um). The routed layout's are
# written with the sign-off configuration's by flow/bump_points.py; left
# empty at an earlier stage, the IR check places one point at each bump of
# a 50 um checkerboard over the die.
ifeq ($(CHECK_STAGE),final)
CHECK_BUMPS ?= $(CHECK_LAYOUT_DIR)/$(DESIGN_TOP).feeds.txt
else
CHECK_BUMPS ?=
endif

# Parasitics of a corner: the flow's SPEF where it exists, else the routed
# wires extracted by the check itself, and before routing an estimate.
ifeq ($(CHECK_STAGE),final)
check_parasitics = $(or $(wildcard $(CHECK_LAYOUT_DIR)/$(DESIGN_TOP).$(1).spef),extract)
else
check_parasitics = placement
endif

# SEQUENTIAL LIBRARIES
# OpenSTA drops the unconditioned rising CLK to GCLK arc of an ICG while
# its conditioned falling arc is enabled, so with scan_en held at 1 the
# flops behind a clock gate would have no shift clock. The timing checks
# read copies of the kit's sequential libraries without that condition, as
# the sign-off command does.
MENDED_LIBERTY_DIR := $(SCRIPT_CHECK_DIR)/liberty
MENDED_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF TT,$(MENDED_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
export CHECK_SEQ_LIBERTY_DIR := $(abspath $(MENDED_LIBERTY_DIR))

$(MENDED_LIBERTY_DIR)/%.lib: scripts/mend_icg_liberty.sh
	sh scripts/mend_icg_liberty.sh $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# An OpenROAD script run with a time limit. $(1) is the script, $(2) the
# log, $(3) the check's name. Tool messages stay in the log, and a run that
# ends without its result line fails.
define openroad_check
timeout $(CHECK_TIMEOUT) openroad -exit -no_splash -threads 4 $(1) > $(2) 2>&1; status=$$?; \
grep -v "^\[\(INFO\|WARNING\)" $(2); \
if ! grep -q "^$(3): " $(2); then \
  if [ $$status = 124 ]; then reason="no result within $(CHECK_TIMEOUT) s"; else reason="exit $$status without a result"; fi; \
  echo "$(3): cannot run, $$reason, see $(2) FAIL"; status=2; \
fi; \
[ $$status = 0 ]
endef

# ALL CHECKS
# Every check runs, and the target fails if any of them fails.
CHECKS := check-vt check-hold-buffers check-stagger check-clock-slew check-ir-shift check-scan-shift check-reset-x \
  check-reset-x-netlist check-lef-abstract check-timing-models check-chain-description

check-scripts:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi

# CELLS
check-vt:
	python3 scripts/check_vt.py --def $(CHECK_DEF)

check-hold-buffers:
	python3 scripts/check_hold_buffers.py --def $(CHECK_DEF)

# Each hold buffer by the path that needs it, from one trace per scene;
# make -j runs the scenes side by side.
HOLD_PATHS_DIR := $(SCRIPT_CHECK_DIR)/hold_paths/$(CHECK_STAGE)
HOLD_SCENES := $(foreach mode,$(CHECK_MODES),$(mode)_slow $(mode)_fast)

.PHONY: hold-buffer-paths
hold-buffer-paths: $(foreach scene,$(HOLD_SCENES),$(HOLD_PATHS_DIR)/$(scene).tsv)
	python3 scripts/hold_buffer_paths.py --def $(CHECK_DEF) --out $(HOLD_PATHS_DIR)/buffers.tsv \
	  $(foreach scene,$(HOLD_SCENES),--scene $(scene)=$(HOLD_PATHS_DIR)/$(scene).tsv)

$(HOLD_PATHS_DIR)/%.tsv: $(MENDED_LIBERTY) FORCE
	@mkdir -p $(@D)
	@corner=$(if $(filter %_slow,$*),ss,ff); \
	export CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_SCENE=$* HOLD_PATHS_OUT=$@ \
	  CHECK_SDC=constraints/$(firstword $(subst _, ,$*)).sdc CHECK_WORK=$(@D) \
	  CHECK_PARASITICS=$(if $(filter %_slow,$*),$(call check_parasitics,ss),$(call check_parasitics,ff)); \
	$(call openroad_check,scripts/hold_buffer_paths.tcl,$(@D)/$*.log,hold_buffer_paths_$*)

# SHIFT CLOCKS
# Both corners run, even where the first one fails.
check-stagger: $(MENDED_LIBERTY)
	@mkdir -p $(SCRIPT_CHECK_DIR)
	@failed=0; \
	for corner in ss ff; do \
	  if [ $$corner = ss ]; then parasitics=$(call check_parasitics,ss); else parasitics=$(call check_parasitics,ff); fi; \
	  export CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_PARASITICS=$$parasitics CHECK_SDC=$(CHECK_SHIFT_SDC); \
	  { $(call openroad_check,scripts/check_stagger.tcl,$(SCRIPT_CHECK_DIR)/stagger_$$corner.log,check_stagger_$$corner); } || failed=1; \
	done; \
	exit $$failed

# Clock slew in every mode at both corners, where the mode's constraints
# bound it on clock paths.
check-clock-slew: $(MENDED_LIBERTY)
	@mkdir -p $(SCRIPT_CHECK_DIR)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then parasitics=$(call check_parasitics,ss); else parasitics=$(call check_parasitics,ff); fi; \
	    export CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_PARASITICS=$$parasitics CHECK_SDC=constraints/$$mode.sdc; \
	    { $(call openroad_check,scripts/check_clock_slew.tcl,$(SCRIPT_CHECK_DIR)/clock_slew_$${mode}_$$corner.log,check_clock_slew_$${mode}_$$corner); } || failed=1; \
	  done; \
	done; \
	exit $$failed

# SHIFT IR DROP
# Typical corner, as for the sign-off command's own IR check.
check-ir-shift: $(MENDED_LIBERTY)
	@mkdir -p $(SCRIPT_CHECK_DIR)/ir_shift
	@export CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=tt CHECK_PARASITICS=$(call check_parasitics,tt) \
	  CHECK_SDC=$(CHECK_SHIFT_SDC) CHECK_BUMPS=$(CHECK_BUMPS) CHECK_WORK=$(SCRIPT_CHECK_DIR)/ir_shift; \
	$(call openroad_check,scripts/check_ir_shift.tcl,$(SCRIPT_CHECK_DIR)/ir_shift.log,check_ir_shift)

# SIMULATIONS
check-scan-shift:
	python3 tests/scan/run_scan_shift.py --simulator "$(FOUR_STATE_SIMULATOR)" --timeout $(CHECK_TIMEOUT) \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work $(SCRIPT_CHECK_DIR)/scan_shift

check-reset-x:
	python3 tests/xcheck/run_reset_x.py --simulator "$(FOUR_STATE_SIMULATOR)" --candidates $(CANDIDATES) \
	  --work $(SCRIPT_CHECK_DIR)/reset_x

check-reset-x-netlist:
	python3 tests/xcheck/run_reset_x.py --simulator "$(FOUR_STATE_SIMULATOR)" --netlist $(CHECK_SYNTH_NETLIST) \
	  --work $(SCRIPT_CHECK_DIR)/reset_x_netlist

# HAND-OFF VIEWS
check-lef-abstract:
	python3 scripts/check_lef_abstract.py --lef $(CHECK_LEF) --def $(CHECK_FINAL_DEF) --top $(DESIGN_TOP)

# Each mode's model at both corners against flat timing of the views'
# netlist and parasitics. Every pair runs, even where one fails.
check-timing-models: $(MENDED_LIBERTY)
	@mkdir -p $(SCRIPT_CHECK_DIR)/timing_models
	@failed=0; \
	for corner in ss ff; do \
	  for mode in $(CHECK_MODES); do \
	    export CHECK_DEF= CHECK_NETLIST=$(CHECK_VIEWS_DIR)/$(DESIGN_TOP).v CHECK_TOP=$(DESIGN_TOP) CHECK_CORNER=$$corner \
	      CHECK_PARASITICS=$(CHECK_VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef CHECK_SDC=$(CHECK_VIEWS_DIR)/$$mode.sdc \
	      CHECK_MODEL=$(CHECK_VIEWS_DIR)/$(DESIGN_TOP)_$${mode}_$$corner.lib CHECK_TOLERANCE=$(CHECK_MODEL_TOLERANCE) \
	      CHECK_WORK=$(SCRIPT_CHECK_DIR)/timing_models; \
	    { $(call openroad_check,scripts/check_timing_models.tcl,$(SCRIPT_CHECK_DIR)/timing_models/$${mode}_$$corner.log,check_timing_models_$${mode}_$$corner); } || failed=1; \
	  done; \
	done; \
	exit $$failed

check-chain-description:
	python3 scripts/check_chain_description.py --netlist $(CHECK_FINAL_NETLIST) --chains $(CHECK_CHAIN_DESCRIPTION)

# SELF-TEST
# Every check must fail on its bad input. The scan chain is broken in a
# copy of the stitched netlist that the shift simulation reads.
check-scripts-selftest: $(MENDED_LIBERTY)
	@mkdir -p $(SCRIPT_CHECK_DIR)/selftest
	FOUR_STATE_SIMULATOR="$(FOUR_STATE_SIMULATOR)" SELFTEST_DIR=$(SCRIPT_CHECK_DIR)/selftest \
	  SELFTEST_NETLIST=$(CHECK_NETLIST) SELFTEST_CHAINS=$(CHECK_CHAINS) \
	  python3 -m unittest -v tests/scripts/test_bad_inputs.py
