# SYNTHESIS
# gatesyn runs tools/synth.tcl with the settings that flow/flow.mk exports.
SYNTH_SCRIPT := tools/synth.tcl

define run_synthesis
gatesyn $(SYNTH_SCRIPT) > $(1) 2>&1 || { grep "ERROR" $(1) | head -20; exit 1; }
endef

# LAYOUT
# laypnr takes OpenROAD's commands and runs the stage scripts of flow/;
# the scripts in tools/hooks add its own options where a step needs them.
FLOW_HOOKS := tools/hooks

layout_command = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

define run_layout
$(call layout_command,$(1),$(2)) || { grep -h "ERROR\|^Error\|findings\|^  " $(2) | grep -v "^  *read " | head -40; exit 1; }
endef

# VIEWS
# Settings of the layout tool for the timing models.
export VIEW_SETTINGS := tools/view_settings.tcl

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIVALENCE_DIR = $(realpath build)/flow/equivalence

define run_equivalence
rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
gatesyn ref --top $(DESIGN_TOP) $$(tclsh tools/equivalence_job.tcl libraries | sed 's/^/--lib /') \
  -G CANDIDATES=$(CANDIDATES) --findings $(EQUIVALENCE_DIR)/in/findings.txt \
  -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
cp $(1) $(EQUIVALENCE_DIR)/in/netlist.v
cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
tclsh tools/equivalence_job.tcl job > $(EQUIVALENCE_DIR)/job.yaml
cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep "Verdict" $(EQUIVALENCE_DIR)/run.log; exit $$status
endef

# SIMULATION
# Unit benches and the four-state runs call the simulator through these.
export SIMULATOR := poppy sim --threads 4
export BENCH_SIMULATOR := poppy sim --cache build/bench/psim/cache
