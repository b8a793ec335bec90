# SETTINGS
DESIGN_TOP := peony_s3d
CANDIDATES ?= 48
THREADS ?= 8
FLOW_DIR := build/flow
MODES := func shift capture

# The design description lists the RTL in compile order.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

export DESIGN_TOP CANDIDATES THREADS FLOW_HOOKS

# A stage reruns only when the content of its inputs changes. Each stage
# keeps a list of their hashes, rewritten only when it differs, and the
# stage's result depends on that list instead of on the files' dates.
define content_hash
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place scan cts groute route eco final bump-points signoff signoff-run equivalence ci-flow FORCE
FORCE:

# SYNTHESIS
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc flow/setup.tcl $(SYNTH_SCRIPT)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_hash,$(SYNTH_INPUTS),CANDIDATES=$(CANDIDATES))

$(SYNTH_NETLIST): private export RTL_FILES := $(RTL_FILES)
$(SYNTH_NETLIST): private export SYNTH_SDC := constraints/func.sdc
$(SYNTH_NETLIST): private export SYNTH_DIR := $(SYNTH_DIR)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)
	@echo "synthesis: $$(awk '$$NF == "cells" { print $$1; exit }' $(SYNTH_DIR)/cells.txt) cells, SRAM macros included"

# FLOORPLAN
# Outline, keep-out, macros, taps, power grid, pins and the scan swap.
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) constraints/func.sdc flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DB): private export NETLIST := $(SYNTH_NETLIST)
$(FLOORPLAN_DB): private export FLOW_SDC := constraints/func.sdc
$(FLOORPLAN_DB): private export STAGE_DIR := $(FLOORPLAN_DIR)
$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	@grep -h "^floorplan:\|^scan swap:" $(FLOORPLAN_DIR)/floorplan.log

# PLACEMENT
# Port buffers, timing-driven global placement, repair and legalisation.
PLACE_DIR := $(FLOW_DIR)/place
PLACE_DB := $(PLACE_DIR)/$(DESIGN_TOP).odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN_TOP).def
PLACE_NETLIST := $(PLACE_DIR)/$(DESIGN_TOP).v
PLACE_INPUTS := $(FLOORPLAN_DB) constraints/func.sdc flow/setup.tcl flow/place.tcl flow/picture.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

place: $(PLACE_DB)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_hash,$(PLACE_INPUTS))

$(PLACE_DB): private export LAYOUT_IN := $(FLOORPLAN_DB)
$(PLACE_DB): private export FLOW_SDC := constraints/func.sdc
$(PLACE_DB): private export STAGE_DIR := $(PLACE_DIR)
$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log)
	@cat $(PLACE_DIR)/worst_slack.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE=$(PLACE_DIR)/drawing.png \
	  openroad -exit -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	convert $(PLACE_DIR)/drawing.png -resize 800x -colors 32 $(PLACE_DIR)/$(DESIGN_TOP).png
	rm $(PLACE_DIR)/drawing.png

# SCAN
# Groups and chains by location, port buffers, the chain description.
SCAN_DIR := $(FLOW_DIR)/scan
SCAN_DB := $(SCAN_DIR)/$(DESIGN_TOP).odb
SCAN_INPUTS := $(PLACE_DB) constraints/func.sdc flow/setup.tcl flow/scan_chains.tcl flow/chain_description.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

scan: $(SCAN_DB)

$(SCAN_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call content_hash,$(SCAN_INPUTS))

$(SCAN_DB): private export LAYOUT_IN := $(PLACE_DB)
$(SCAN_DB): private export FLOW_SDC := constraints/func.sdc
$(SCAN_DB): private export STAGE_DIR := $(SCAN_DIR)
$(SCAN_DB): $(SCAN_DIR)/inputs.sha256
	$(call run_layout,flow/scan_chains.tcl,$(SCAN_DIR)/scan.log)
	@grep -h "^scan " $(SCAN_DIR)/scan.log
	@cat $(SCAN_DIR)/worst_slack.txt

# CLOCK TREES
# Trees from the group and ring muxes, balanced at their roots, then every
# mode at both corners for setup and hold repair.
MODE_SDC := $(addprefix constraints/,$(addsuffix .sdc,$(MODES)))
CTS_DIR := $(FLOW_DIR)/cts
CTS_DB := $(CTS_DIR)/$(DESIGN_TOP).odb
CTS_INPUTS := $(SCAN_DB) $(MODE_SDC) flow/setup.tcl flow/cts.tcl flow/clock_trees.tcl flow/chain_order.tcl \
  flow/chain_description.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: $(SCAN_DB) FORCE
	$(call content_hash,$(CTS_INPUTS))

$(CTS_DB): private export LAYOUT_IN := $(SCAN_DB)
$(CTS_DB): private export FLOW_SDC := constraints/func.sdc
$(CTS_DB): private export STAGE_DIR := $(CTS_DIR)
$(CTS_DB): $(CTS_DIR)/inputs.sha256
	$(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log)
	@grep -h "^clock trees\|^chain order" $(CTS_DIR)/cts.log
	@cat $(CTS_DIR)/scenes.txt

# GLOBAL ROUTE
# Global routes, repair on them, and fill.
GROUTE_DIR := $(FLOW_DIR)/groute
GROUTE_DB := $(GROUTE_DIR)/$(DESIGN_TOP).odb
GROUTE_INPUTS := $(CTS_DB) $(MODE_SDC) flow/setup.tcl flow/global_route.tcl flow/clock_trees.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

groute: $(GROUTE_DB)

$(GROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	$(call content_hash,$(GROUTE_INPUTS))

$(GROUTE_DB): private export LAYOUT_IN := $(CTS_DB)
$(GROUTE_DB): private export FLOW_SDC := constraints/func.sdc
$(GROUTE_DB): private export STAGE_DIR := $(GROUTE_DIR)
$(GROUTE_DB): $(GROUTE_DIR)/inputs.sha256
	$(call run_layout,flow/global_route.tcl,$(GROUTE_DIR)/groute.log)
	@grep -h "GRT-9010\|overflow" $(GROUTE_DIR)/groute.log | tail -2
	@cat $(GROUTE_DIR)/scenes.txt

# DETAILED ROUTE
ROUTE_DIR := $(FLOW_DIR)/route
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN_TOP).odb
ROUTE_INPUTS := $(GROUTE_DB) constraints/func.sdc flow/setup.tcl flow/detail_route.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.sha256: $(GROUTE_DB) FORCE
	$(call content_hash,$(ROUTE_INPUTS))

$(ROUTE_DB): private export LAYOUT_IN := $(GROUTE_DB)
$(ROUTE_DB): private export FLOW_SDC := constraints/func.sdc
$(ROUTE_DB): private export STAGE_DIR := $(ROUTE_DIR)
$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	$(call run_layout,flow/detail_route.tcl,$(ROUTE_DIR)/route.log)
	@grep -h "Number of violations" $(ROUTE_DIR)/route.log | tail -1

# ECO
# Repair on extracted wires of the routed layout, with the scripted edits
# of flow/eco, in every mode at both corners, then incremental routing.
# changes.txt lists what it changed.
ECO_DIR := $(FLOW_DIR)/eco
ECO_DB := $(ECO_DIR)/$(DESIGN_TOP).odb
ECO_INPUTS := $(ROUTE_DB) $(MODE_SDC) flow/setup.tcl flow/eco.tcl flow/clock_trees.tcl $(wildcard flow/eco/*.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl)

eco: $(ECO_DB)

$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call content_hash,$(ECO_INPUTS))

$(ECO_DB): private export LAYOUT_IN := $(ROUTE_DB)
$(ECO_DB): private export FLOW_SDC := constraints/func.sdc
$(ECO_DB): private export STAGE_DIR := $(ECO_DIR)
$(ECO_DB): $(ECO_DIR)/inputs.sha256
	$(call run_layout,flow/eco.tcl,$(ECO_DIR)/eco.log)
	@grep -h "^eco:" $(ECO_DIR)/eco.log
	@cat $(ECO_DIR)/scenes.txt

# FINAL
# Database, DEF, netlist and chain description of the routed layout, a
# first look at its timing, the GDS and a picture.
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds
FINAL_INPUTS := $(ECO_DB) $(MODE_SDC) flow/setup.tcl flow/final.tcl flow/clock_trees.tcl flow/chain_description.tcl \
  flow/stream_gds.py flow/picture.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(FINAL_GDS)

$(FINAL_DIR)/inputs.sha256: $(ECO_DB) FORCE
	$(call content_hash,$(FINAL_INPUTS))

$(FINAL_GDS): private export LAYOUT_IN := $(ECO_DB)
$(FINAL_GDS): private export FLOW_SDC := constraints/func.sdc
$(FINAL_GDS): private export STAGE_DIR := $(FINAL_DIR)
$(FINAL_GDS): $(FINAL_DIR)/inputs.sha256
	$(call run_layout,flow/final.tcl,$(FINAL_DIR)/final.log)
	@grep -h "^scan chains" $(FINAL_DIR)/final.log
	@cat $(FINAL_DIR)/scenes.txt
	python3 flow/stream_gds.py --def $(FINAL_DEF) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --cells $(GDS_CELLS) --empty fakeram_256x128 fakeram7_256x32 \
	  --top $(DESIGN_TOP) --out $@.new > $(FINAL_DIR)/gds.log 2>&1 || { tail -5 $(FINAL_DIR)/gds.log; exit 1; }
	mv $@.new $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$(FINAL_DIR)/drawing.png \
	  openroad -exit -no_splash flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	convert $(FINAL_DIR)/drawing.png -resize 800x -colors 32 $(FINAL_DIR)/$(DESIGN_TOP).png
	rm $(FINAL_DIR)/drawing.png

# The sign-off configuration's supply feed points follow the outline and
# the M9 straps; this rewrites them from the routed layout, and writes the
# same points for the shift IR check.
FINAL_FEEDS := $(FINAL_DIR)/$(DESIGN_TOP).feeds.txt
bump-points: $(FINAL_GDS)
	python3 flow/bump_points.py --def $(FINAL_DEF) --config $(SIGNOFF_CONFIG) --points $(FINAL_FEEDS) --write

# SIGN-OFF
# Every check of the sign-off command on the final layout, once its feed
# points are seen to match the layout.
# The views and the project's own checks run even when the command fails,
# and make still fails then.
signoff: final
	python3 flow/bump_points.py --def $(FINAL_DEF) --config $(SIGNOFF_CONFIG) --points $(FINAL_FEEDS)
	$(MAKE) --no-print-directory -k signoff-run views check-scripts

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# EQUIVALENCE
# The placed netlist against the RTL, with scan_en held low.
equivalence: place
	$(call run_equivalence,$(PLACE_NETLIST))

# CI
# Constraints of every mode on the placed design, legal macros and supplies,
# the floorplan and scan targets, equivalence of the placed netlist with the
# RTL, and the early sign-off run. Once placement is done they run side by
# side under make -j.
CHECK_DIR := $(FLOW_DIR)/checks
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
CI_SIGNOFF_JOBS ?= 4

.PHONY: ci-constraints ci-floorplan ci-early
ci-flow: ci-constraints ci-floorplan equivalence ci-early

ci-constraints: place
	@mkdir -p $(CHECK_DIR)
	@for mode in $(MODES); do \
	  LAYOUT_IN=$(PLACE_DB) FLOW_SDC=constraints/$$mode.sdc $(call layout_command,flow/check_constraints.tcl,$(CHECK_DIR)/$$mode.log) \
	    || { sed -n '/^constraints/,$$p' $(CHECK_DIR)/$$mode.log | head -60; exit 1; }; \
	  grep -h "^constraints" $(CHECK_DIR)/$$mode.log; \
	  if grep -h "not found\|does nothing" $(CHECK_DIR)/$$mode.log; then echo "constraints/$$mode.sdc: a constraint matches nothing"; exit 1; fi; \
	done
	@LAYOUT_IN=$(PLACE_DB) FLOW_SDC=constraints/func.sdc $(call layout_command,flow/check_layout.tcl,$(CHECK_DIR)/layout.log) \
	  || { sed -n '/^layout:/,$$p' $(CHECK_DIR)/layout.log; exit 1; }
	@grep -h "^layout:" $(CHECK_DIR)/layout.log

ci-floorplan: place
	python3 -m unittest tests/flow/test_check_floorplan.py
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --netlist $(SYNTH_NETLIST) --flow flow/setup.tcl

ci-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --early $(PLACE_DEF)
