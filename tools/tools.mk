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

# EQUIVALENCE WITH THE PREVIOUS RELEASE
# eqcheck refuses RTL as the candidate (parameters on an instance), and
# against RTL it needs the hints of a synthesis of that same RTL. The
# release RTL is therefore proved by a chain of three jobs, each under the
# settings of tools/equivalence_job.tcl:
#   rtl_previous  the previous release's RTL against its netlist
#   netlists      that netlist against the release RTL's netlist
#   rtl_release   the release RTL against its netlist
# Both netlists come from tools/synth_release.tcl, so the RTL's clock gates
# stand alone. Each job shows that every power-up of its candidate acts as
# one of its golden, which chains, so the release netlist acts as both RTLs
# and the two RTLs are equal, with the gates read as the enables that they
# replace. Only all three exits 0 pass.
PREVIOUS_RELEASE ?= d820cda
RELEASE_RTL ?= .
PREVIOUS_EQUIVALENCE_DIR ?= $(or $(realpath build),$(error build is not a folder))/equivalence_previous
PREVIOUS_PROOFS := rtl_previous netlists rtl_release
design_files = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))'

# $(1) folder with design.json and rtl/, $(2) output folder
define synthesize_release
files=$$($(design_files) $(1)) && RTL_FILES="$$files" SYNTH_DIR=$(2) SYNTH_SDC=constraints/func.sdc \
  gatesyn tools/synth_release.tcl > $(2).log 2>&1 || { grep "ERROR" $(2).log | head -20; exit 1; }
endef

# $(1) job folder, which keeps the exit code and the seconds taken
define run_job
cd $(1) && { start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; echo $$(($$(date +%s) - start)) > seconds; }
endef

# $(1) folder with design.json and rtl/, $(2) synthesis folder, $(3) job folder
define prove_rtl
mkdir -p $(3)/in
files=$$($(design_files) $(1)) && gatesyn ref --top $(DESIGN_TOP) $$(tclsh tools/equivalence_job.tcl libraries | sed 's/^/--lib /') \
  -G CANDIDATES=$(CANDIDATES) --findings $(3)/in/findings.txt -o $(3)/in/reference.v $$files > $(3)/reference.log 2>&1
cp $(2)/$(DESIGN_TOP).v $(3)/in/netlist.v
cp -r $(2)/stages $(3)/in/stages
tclsh tools/equivalence_job.tcl job > $(3)/job.yaml
$(call run_job,$(3))
endef

define run_previous_equivalence
rm -rf $(2) && mkdir -p $(2)/previous
git archive $(PREVIOUS_RELEASE) design.json rtl | tar -x -C $(2)/previous
$(call synthesize_release,$(2)/previous,$(2)/synth_previous)
$(call synthesize_release,$(1),$(2)/synth_release)
$(call prove_rtl,$(2)/previous,$(2)/synth_previous,$(2)/rtl_previous)
mkdir -p $(2)/netlists/in
cp $(2)/synth_previous/$(DESIGN_TOP).v $(2)/netlists/in/previous.v
cp $(2)/synth_release/$(DESIGN_TOP).v $(2)/netlists/in/netlist.v
python3 tools/previous_names.py $(2)/netlists/in/netlist.v > $(2)/netlists/names.log
tclsh tools/equivalence_job.tcl netlists > $(2)/netlists/job.yaml
$(call run_job,$(2)/netlists)
$(call prove_rtl,$(1),$(2)/synth_release,$(2)/rtl_release)
@status=0; for proof in $(PREVIOUS_PROOFS); do \
  code=$$(cat $(2)/$$proof/exit_code) || code=none; \
  grep -h "Verdict\|diagnosis" $(2)/$$proof/run.log | cut -c 1-400; \
  echo "$$proof: exit $$code in $$(cat $(2)/$$proof/seconds) s"; \
  [ "$$code" = 0 ] || status=1; \
done; exit $$status
endef

.PHONY: equivalence-previous equivalence-previous-selftest
equivalence-previous:
	$(call run_previous_equivalence,$(RELEASE_RTL),$(PREVIOUS_EQUIVALENCE_DIR))

# The previous release's RTL with one unit of tests/cases/gate_missing_clear
# in place: with_clear must pass, and missing_clear must fail in the
# netlists job with the bank's registers among the points that differ,
# while both RTL jobs pass.
GATE_CASES := tests/cases/gate_missing_clear
GATE_CASES_DIR = $(or $(realpath build),$(error build is not a folder))/equivalence_previous_cases

equivalence-previous-selftest:
	@for case in with_clear missing_clear; do \
	  rm -rf $(GATE_CASES_DIR)/$$case && mkdir -p $(GATE_CASES_DIR)/$$case/design; \
	  git archive $(PREVIOUS_RELEASE) design.json rtl | tar -x -C $(GATE_CASES_DIR)/$$case/design || exit 1; \
	  cp $(GATE_CASES)/$$case/*.sv $(GATE_CASES_DIR)/$$case/design/rtl/ || exit 1; \
	  $(MAKE) --no-print-directory equivalence-previous RELEASE_RTL=$(GATE_CASES_DIR)/$$case/design \
	    PREVIOUS_EQUIVALENCE_DIR=$(GATE_CASES_DIR)/$$case/check > $(GATE_CASES_DIR)/$$case/make.log 2>&1; \
	  echo "$$case: make exit $$?"; \
	done
	@check=$(GATE_CASES_DIR)/with_clear/check; \
	for proof in $(PREVIOUS_PROOFS); do \
	  [ "$$(cat $$check/$$proof/exit_code)" = 0 ] || { echo "with_clear: $$proof did not pass"; exit 1; }; \
	done
	@check=$(GATE_CASES_DIR)/missing_clear/check; \
	for proof in rtl_previous rtl_release; do \
	  [ "$$(cat $$check/$$proof/exit_code)" = 0 ] || { echo "missing_clear: $$proof did not pass"; exit 1; }; \
	done; \
	code=$$(cat $$check/netlists/exit_code) || exit 1; \
	[ "$$code" = 1 ] || [ "$$code" = 2 ] || { echo "missing_clear: netlists ended with exit $$code"; exit 1; }; \
	grep "points that differ" $$check/netlists/run.log | grep -q "u_luma_lines.line_written_" \
	  || { echo "missing_clear: the bank is not among the points that differ"; exit 1; }; \
	grep -h "Verdict\|points that differ" $$check/netlists/run.log | cut -c 1-400; \
	echo "equivalence-previous selftest: missing clear found, correct gate passed"
