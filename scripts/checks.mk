CHECKS_DIR := $(REPO_ROOT)/build/checks
CHECKS_FLOW_DIR := $(REPO_ROOT)/build/flow
CHECKS_DB ?=
CHECKS_CHAINS ?= $(CHECKS_FLOW_DIR)/reports/chains.txt
CHECKS_GDS ?= $(CHECKS_FLOW_DIR)/6_final.gds
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow
CHECKS_ENV := FLOW_HOME=$(FLOW_HOME)
CHECKS_VIEWS ?= $(CHECKS_FLOW_DIR)/views
MODEL_LIBS := MODEL_LIBS_SS="$(call corner_libs,SS) $(MACRO_LIBS)" MODEL_LIBS_FF="$(call corner_libs,FF) $(MACRO_LIBS)"

# the routed database once it exists, else the placed one
checks_db = $(or $(CHECKS_DB),$$(if [ -f $(CHECKS_FLOW_DIR)/6_final.odb ]; then echo $(CHECKS_FLOW_DIR)/6_final.odb; \
  else echo $(CHECKS_FLOW_DIR)/3_2_scan_stitch.odb; fi))

.PHONY: own-checks check-scan check-x check-gds check-slvt check-m1 check-abstract check-model check-cases

# all five run, whatever fails first
own-checks:
	@failed=""; \
	for check in check-scan check-x check-gds check-slvt check-m1; do \
	  $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST))) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: pass"

check-scan:
	$(CHECKS_ENV) SCAN_WORK=$(CHECKS_DIR)/scan $(REPO_ROOT)/scripts/scan_shift_sim.sh $(checks_db) $(CHECKS_CHAINS)

check-x:
	XCHECK_WORK=$(CHECKS_DIR)/xcheck $(REPO_ROOT)/scripts/check_x_after_reset.sh

check-gds:
	$(CHECKS_ENV) $(PYTHON_EXE) $(REPO_ROOT)/scripts/check_gds_layers.py $(CHECKS_GDS)

check-slvt:
	SLVT_DB=$(checks_db) openroad -exit -no_init $(REPO_ROOT)/scripts/check_slvt_share.tcl

# router V1 pads at short M1 corners (M1.S.4-5), on the routed database
check-m1:
	M1_DB=$(CHECKS_FLOW_DIR)/6_final.odb openroad -exit -no_init $(REPO_ROOT)/scripts/check_m1_corners.tcl

# hand-off views, once the routed layout has them
check-abstract:
	$(PYTHON_EXE) $(REPO_ROOT)/scripts/check_abstract.py $(CHECKS_VIEWS)/frame_builder.lef $(CHECKS_VIEWS)/frame_builder.v \
	  $(foreach corner,SS TT FF,$(CHECKS_VIEWS)/frame_builder_$(corner).lib)

check-model:
	$(MODEL_LIBS) MODEL_WORK=$(CHECKS_DIR)/timing_model $(REPO_ROOT)/scripts/check_timing_model.sh $(CHECKS_VIEWS)

# the kit's metal and via rules over the whole GDS, counted per rule (about 20
# minutes on 8 threads); a measurement for the run records, not a gate
.PHONY: klayout-beol
klayout-beol:
	$(CHECKS_ENV) PYTHON_EXE=$(PYTHON_EXE) $(REPO_ROOT)/scripts/klayout_beol.sh $(CHECKS_GDS) $(CHECKS_DIR)/klayout_beol

# each script on its bad input, which must fail for the reason given
CASES_DIR := $(CHECKS_DIR)/cases
CASE_NETLIST := $(CASES_DIR)/3_2_scan_stitch.v
CASES_SOURCE_DB ?= $(CHECKS_FLOW_DIR)/3_2_scan_stitch.odb

define expect_failure
if $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
  echo "check-cases: $(1) passed, but must fail"; exit 1; \
elif grep -q '$(3)' $(CASES_DIR)/$(1).log; then \
  echo "check-cases: $(1) fails as it must:"; grep 'FAIL' $(CASES_DIR)/$(1).log | sed 's/^/  /'; \
else \
  echo "check-cases: $(1) failed without '$(3)', see $(CASES_DIR)/$(1).log"; exit 1; \
fi
endef

check-cases:
	@mkdir -p $(CASES_DIR)
	@echo "read_db {$(CASES_SOURCE_DB)}; write_verilog {$(CASE_NETLIST)}" > $(CASES_DIR)/write_netlist.tcl
	@openroad -exit -no_init $(CASES_DIR)/write_netlist.tcl > $(CASES_DIR)/write_netlist.log 2>&1 \
	  || { echo "check-cases: no netlist from $(CASES_SOURCE_DB), see $(CASES_DIR)/write_netlist.log"; exit 1; }
	@$(REPO_ROOT)/tests/cases/scan_broken_chain.sh $(CASE_NETLIST) $(CASES_DIR)/scan_broken.v
	@$(call expect_failure,scan_broken,$(CHECKS_ENV) SCAN_WORK=$(CASES_DIR)/scan $(REPO_ROOT)/scripts/scan_shift_sim.sh $(CASES_DIR)/scan_broken.v $(CHECKS_CHAINS),FAIL chain 3: [0-9]* of [0-9]* bits wrong)
	@$(REPO_ROOT)/tests/cases/x_reset_removed.sh $(CASES_DIR)/capacity_unit.sv
	@$(call expect_failure,x_reset_removed,XCHECK_WORK=$(CASES_DIR)/xcheck $(REPO_ROOT)/scripts/check_x_after_reset.sh $(CASES_DIR)/capacity_unit.sv,FAIL rsp_valid unknown)
	@$(PYTHON_EXE) $(REPO_ROOT)/tests/cases/gds_m8_shape.py $(CASES_DIR)/m8_shape.gds
	@$(call expect_failure,gds_m8_shape,$(CHECKS_ENV) $(PYTHON_EXE) $(REPO_ROOT)/scripts/check_gds_layers.py $(CASES_DIR)/m8_shape.gds,FAIL 1 shape on M8)
	@CASE_SOURCE_DB=$(CASES_SOURCE_DB) CASE_DB=$(CASES_DIR)/slvt_swapped.odb openroad -exit -no_init \
	  $(REPO_ROOT)/tests/cases/slvt_swapped.tcl > $(CASES_DIR)/slvt_swapped.make.log 2>&1 \
	  || { echo "check-cases: no swapped database, see $(CASES_DIR)/slvt_swapped.make.log"; exit 1; }
	@$(call expect_failure,slvt_swapped,SLVT_DB=$(CASES_DIR)/slvt_swapped.odb openroad -exit -no_init $(REPO_ROOT)/scripts/check_slvt_share.tcl,FAIL SLVT is)
	@CASE_SOURCE_DB=$(CASES_SOURCE_DB) CASE_DB=$(CASES_DIR)/power_sources_cut.odb openroad -exit -no_init \
	  $(REPO_ROOT)/tests/cases/power_sources_cut.tcl > $(CASES_DIR)/power_sources_cut.make.log 2>&1 \
	  || { echo "check-cases: no cut database, see $(CASES_DIR)/power_sources_cut.make.log"; exit 1; }
	@$(call expect_failure,power_sources_cut,INPUT_DB=$(CASES_DIR)/power_sources_cut.odb SOURCES_OUT=$(CASES_DIR)/power_sources_cut.toml openroad -exit -no_init $(REPO_ROOT)/scripts/power_sources.tcl,VDD has no strap end on the west edge)
	@mkdir -p $(CASES_DIR)/abstract
	@$(PYTHON_EXE) $(REPO_ROOT)/tests/cases/abstract_shifted_strap.py $(CHECKS_VIEWS)/frame_builder.lef $(CASES_DIR)/abstract/frame_builder.lef \
	  > $(CASES_DIR)/abstract_shifted_strap.make.log 2>&1 \
	  || { echo "check-cases: no shifted abstract, see $(CASES_DIR)/abstract_shifted_strap.make.log"; exit 1; }
	@$(call expect_failure,abstract_shifted_strap,$(PYTHON_EXE) $(REPO_ROOT)/scripts/check_abstract.py $(CASES_DIR)/abstract/frame_builder.lef $(CHECKS_VIEWS)/frame_builder.v $(CHECKS_VIEWS)/frame_builder_SS.lib,VDD pin on M7 at x [0-9.]* to [0-9.]* is off the strap pattern)
	@$(PYTHON_EXE) $(REPO_ROOT)/tests/cases/model_slow_input.py $(CHECKS_VIEWS)/frame_builder_SS.lib $(CASES_DIR)/model_slow_input.lib \
	  > $(CASES_DIR)/model_slow_input.make.log 2>&1 \
	  || { echo "check-cases: no altered model, see $(CASES_DIR)/model_slow_input.make.log"; exit 1; }
	@$(call expect_failure,model_slow_input,$(MODEL_LIBS) MODEL_WORK=$(CASES_DIR)/timing_model $(REPO_ROOT)/scripts/check_timing_model.sh $(CHECKS_VIEWS) $(CASES_DIR)/model_slow_input.lib,req_valid input .*FAIL)
	@$(REPO_ROOT)/tests/cases/drop_single_feed.sh signoff/power_sources.toml $(CASES_DIR)/drop_single_feed.toml \
	  $(CASES_DIR)/drop_single_feed.tsv > $(CASES_DIR)/drop_single_feed.make.log 2>&1 \
	  || { echo "check-cases: no single feed, see $(CASES_DIR)/drop_single_feed.make.log"; exit 1; }
	@$(call expect_failure,drop_single_feed,$(REPO_ROOT)/scripts/drop_check.sh $(checks_db) $(CASES_DIR)/drop_single_feed.tsv \
	  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz $(CASES_DIR)/drop $(CASES_DIR)/drop_single_feed.toml,FAIL VDD [0-9.]*% at .* above)
	@CASE_SOURCE_DB=$(CASES_SOURCE_DB) CASE_DB=$(CASES_DIR)/m1_pad_at_corner.odb openroad -exit -no_init \
	  $(REPO_ROOT)/tests/cases/m1_pad_at_corner.tcl > $(CASES_DIR)/m1_pad_at_corner.make.log 2>&1 \
	  || { echo "check-cases: no database with the pad, see $(CASES_DIR)/m1_pad_at_corner.make.log"; exit 1; }
	@$(call expect_failure,m1_pad_at_corner,M1_DB=$(CASES_DIR)/m1_pad_at_corner.odb openroad -exit -no_init $(REPO_ROOT)/scripts/check_m1_corners.tcl,FAIL 1 router V1 pads within the M1.S.4-5 spacing)
	@echo "check-cases: all nine checks fail on their bad inputs"
