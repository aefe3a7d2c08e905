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

# full sign-off
# The layout and its views are rebuilt, ECO round included, from whatever
# stage changed; then the project's own checks (log in
# build/signoff/routed-checks.log) run beside the whole sign-off, the drop
# check follows on sign-off's power table, and sign-off's power and drop
# checks run again at SS and FF (drop-corners). Every part runs, whatever
# fails first, and the target fails if any part did.
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
POWER_SOURCES := signoff/power_sources.toml
SIGNOFF_OUT ?= build/signoff/full
# for example --record, to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: power-sources routed-checks signoff drop-check drop-corners

# static drop by the flow's own analysis, a cross-check of sign-off's drop
# check on the power table that sign-off's power check writes at the same
# corner, with the same feed points and SRAM count
DROP_CORNER ?= TT
DROP_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
drop-check:
	$(REPO_ROOT)/scripts/drop_check.sh $(FINAL_DB) $(DROP_TABLE) \
	  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(DROP_CORNER)_nldm_220122.lib.gz $(CHECKS_DIR)/drop_$(DROP_CORNER)

# sign-off's power and drop checks at SS and FF, each with its own folder,
# then the own drop analysis on each power table
drop-corners: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p build/signoff; failed=""; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  signoff run signoff/drop_$$lower.toml --only power,ir -j 4 --out build/signoff/drop-$$lower > build/signoff/drop-$$lower.log 2>&1 \
	    || failed="$$failed signoff-$$corner"; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) |drop/|SIGNOFF' build/signoff/drop-$$lower.log; \
	  $(MAKE) --no-print-directory drop-check DROP_CORNER=$$corner DROP_TABLE=build/signoff/drop-$$lower/power/instances.tsv \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "drop-corners: FAIL$$failed"; exit 1; fi; \
	echo "drop-corners: pass"

# The feed points are generated from the final database; the committed file
# must equal the one generated from the layout being signed off.
power-sources: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(FLOW_RESULTS)/reports
	INPUT_DB=$(FINAL_DB) SOURCES_OUT=$(FLOW_RESULTS)/reports/power_sources.toml \
	  openroad -exit -no_init scripts/power_sources.tcl > $(FLOW_RESULTS)/logs/power_sources.log 2>&1 \
	  || { tail -n 20 $(FLOW_RESULTS)/logs/power_sources.log; exit 1; }
	@cmp -s $(FLOW_RESULTS)/reports/power_sources.toml $(POWER_SOURCES) \
	  || { echo "power-sources: $(POWER_SOURCES) differs from the final layout's; copy"; \
	       echo "  $(FLOW_RESULTS)/reports/power_sources.toml over it and commit"; exit 1; }
	@echo "power-sources: $(POWER_SOURCES) matches the final layout"

# the floorplan, scan and strap checks of CI and the own scripts, on the routed
# layout, then the hand-off views and their checks
routed-checks: $(FLOW_RESULTS)/6_final.gds
	@failed=""; \
	tests/cases/layout/run.sh $(FINAL_DB) || failed="$$failed layout-cases"; \
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(FINAL_DB) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory check-abstract CHECKS_VIEWS=$(VIEWS_DIR) || failed="$$failed check-abstract"; \
	$(MAKE) --no-print-directory check-model CHECKS_VIEWS=$(VIEWS_DIR) || failed="$$failed check-model"; \
	$(MAKE) --no-print-directory check-cases CHECKS_VIEWS=$(VIEWS_DIR) || failed="$$failed check-cases"; \
	if [ -n "$$failed" ]; then echo "routed-checks: FAIL$$failed"; exit 1; fi; \
	echo "routed-checks: pass"

signoff:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory final views || { echo "signoff: the layout did not build"; exit 1; }; \
	echo "signoff: layout and views built in $$(( $$(date +%s) - start )) s"; \
	mkdir -p build/signoff; \
	( status=0; $(MAKE) --no-print-directory power-sources || status=1; \
	  $(MAKE) --no-print-directory routed-checks || status=1; exit $$status ) \
	  > build/signoff/routed-checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	wait $$checks || failed="$$failed routed-checks"; \
	grep -E '^(power-sources|routed-checks|own-checks|check-cases|abstract|views-compare):' build/signoff/routed-checks.log; \
	$(MAKE) --no-print-directory drop-check DROP_CORNER=TT DROP_TABLE=$(SIGNOFF_OUT)/power/instances.tsv || failed="$$failed drop-check"; \
	$(MAKE) --no-print-directory drop-corners || failed="$$failed drop-corners"; \
	echo "signoff: took $$(( $$(date +%s) - start )) s in all"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every part ran; the verdict is the last line of the sign-off run above"
