# HAND-OFF VIEWS
# Abstract, parasitics and timing models of the routed layout, with the
# netlist, GDS, chain description and each mode's constraints beside them.
# Read after flow/flow.mk, whose stage folders and layout_command it uses.
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_WORK := $(FLOW_DIR)/views_work
VIEW_CORNERS := ss ff
FINAL_DB := $(FINAL_DIR)/$(DESIGN_TOP).odb
VIEWS_INPUTS := $(FINAL_DB) $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN_TOP).chains.json \
  $(MODE_SDC) flow/setup.tcl flow/views.tcl $(VIEW_SETTINGS)

VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEWS_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_LIBERTY := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
VIEWS_FINAL := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.v .gds .chains.json)
VIEWS_SDC := $(addprefix $(VIEWS_DIR)/,$(addsuffix .sdc,$(MODES)))

.PHONY: views
views: $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_FINAL) $(VIEWS_SDC)

$(VIEWS_WORK)/inputs.sha256: $(FINAL_GDS) FORCE
	$(call content_hash,$(VIEWS_INPUTS))

# LEF ABSTRACT
$(VIEWS_LEF): private export LAYOUT_IN := $(FINAL_DB)
$(VIEWS_LEF): private export VIEWS_DIR := $(VIEWS_DIR)
$(VIEWS_LEF): private export VIEW_STEP := abstract
$(VIEWS_LEF): $(VIEWS_WORK)/inputs.sha256
	@mkdir -p $(VIEWS_DIR)
	$(call run_layout,flow/views.tcl,$(VIEWS_WORK)/abstract.log)
	@grep -h "^views:" $(VIEWS_WORK)/abstract.log

# PARASITICS
$(VIEWS_SPEF): private export LAYOUT_IN := $(FINAL_DB)
$(VIEWS_SPEF): private export VIEWS_DIR := $(VIEWS_DIR)
$(VIEWS_SPEF): private export VIEW_STEP := parasitics
$(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(VIEWS_WORK)/inputs.sha256
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/parasitics_$*.log)

# TIMING MODELS
# Each mode's constraints without the port driving cells, which the model
# would otherwise count into every arc from an input.
VIEWS_MODEL_SDC := $(addprefix $(VIEWS_WORK)/,$(addsuffix .sdc,$(MODES)))
.SECONDARY: $(VIEWS_MODEL_SDC)

$(VIEWS_MODEL_SDC): $(VIEWS_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(VIEWS_LIBERTY): private export LAYOUT_IN := $(FINAL_DB)
$(VIEWS_LIBERTY): private export VIEWS_DIR := $(VIEWS_DIR)
$(VIEWS_LIBERTY): private export VIEW_STEP := model

define timing_model_rule
$(VIEWS_DIR)/$(DESIGN_TOP)_%_$(1).lib: $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef $(VIEWS_WORK)/%.sdc
	VIEW_CORNER=$(1) VIEW_MODE=$$* VIEW_SDC=$(VIEWS_WORK)/$$*.sdc VIEW_REPORT=$(VIEWS_WORK)/paths_$$*_$(1).txt \
	  $$(call run_layout,flow/views.tcl,$(VIEWS_WORK)/model_$$*_$(1).log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model_rule,$(corner))))

# COPIES
$(VIEWS_FINAL): $(VIEWS_DIR)/%: $(VIEWS_WORK)/inputs.sha256
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/$* $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
