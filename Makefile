REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := all
.PHONY: all

all: place

# implementation
include $(REPO_ROOT)/flow/flow.mk

# verification
include $(REPO_ROOT)/model/model.mk
include $(REPO_ROOT)/tb/bench.mk
-include $(REPO_ROOT)/scripts/checks.mk

SIGNOFF_CONFIG := signoff/frame_builder.toml
SIGNOFF_CORES ?= 8
PLACED_DB := $(FLOW_RESULTS)/3_2_scan_stitch.odb

.PHONY: lint function early layout-check ci

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module frame_builder \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x256.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# testbench, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/function

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

layout-check: place
	CHECK_DB=$(PLACED_DB) openroad -exit -no_init scripts/check_layout.tcl
	tests/cases/layout/run.sh $(PLACED_DB)

ci: model-test function place early layout-check
