ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/video
RTL := $(ROOT)/rtl
HERE := $(ROOT)/tests/units/video
VERILATOR ?= verilator
THREADS ?= 4

UNITS := s3d_video_in s3d_blend s3d_pack
BENCHES := tb_blend tb_video_path

# The input's clock gates take the kit's gate model.
KIT = $(if $(FLOW_HOME),$(FLOW_HOME)/platforms/asap7,$(error FLOW_HOME must point at the flow scripts))
GATE_FILES = $(RTL)/s3d_clock_gate.sv $(firstword $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v))

tb_blend_FILES := $(RTL)/s3d_blend.sv
tb_video_path_FILES = $(RTL)/s3d_video_in.sv $(RTL)/s3d_blend.sv $(RTL)/s3d_pack.sv $(GATE_FILES)

.PHONY: all lint lint-top elaborate $(BENCHES)

all: lint $(BENCHES)

lint:
	for unit in $(UNITS); do $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $$unit $(HERE)/../lint.vlt $(RTL)/$$unit.sv $(GATE_FILES) || exit 1; done

# A bench passes only when it exits cleanly and prints its PASS line.
$(BENCHES):
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal --top-module $@ -Mdir $(BUILD)/$@ $(HERE)/$@.sv $($@_FILES) > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/V$@ > $(BUILD)/$@.log 2>&1; status=$$?; cat $(BUILD)/$@.log; test $$status -eq 0 && grep -q '^PASS' $(BUILD)/$@.log

# WHOLE DESIGN
# The sources that design.json lists, with the kit's cell models for the
# simulator's lint and the kit's Liberty as black boxes for elaboration.
CELL_MODELS = $(foreach group,SEQ INVBUF AO SIMPLE,$(firstword $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)))
CELL_LIBS = $(foreach group,SEQ INVBUF AO SIMPLE,$(firstword $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_*.lib*)))
MACRO_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")

lint-top:
	cd $(ROOT) && $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --top-module peony_s3d tests/units/lint.vlt $(CELL_MODELS) tb/macros/*.v $(DESIGN_FILES)

elaborate:
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/elaborate.log -p "$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),read_liberty -lib $(lib);) read_slang --top peony_s3d $(DESIGN_FILES); hierarchy -check -top peony_s3d; check -assert"
