FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_SDC ?= $(REPO_ROOT)/constraints/flow.sdc
BUILD_DIR := $(REPO_ROOT)/build
FLOW_RESULTS := $(BUILD_DIR)/flow
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7_m7
PLATFORM_MANIFEST := $(BUILD_DIR)/platform/asap7_m7.sha256
HASH_DIR := $(FLOW_RESULTS)/hash
ORFS_WORK := $(FLOW_RESULTS)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/frame_builder/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/frame_builder/base

# synthesis settings
# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line.
ASAP7_USE_VT ?= LVT RVT SLVT
SYNTH_ARGS ?= -noabc
ABC_AREA ?= 0
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# libraries
include $(REPO_ROOT)/flow/sources.mk
VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_256x256
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

STAGE_ENV := \
  DESIGN_NAME=frame_builder \
  FLOW_HOME=$(FLOW_HOME) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)" \
  MACRO_LEFS="$(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)" \
  MACRO_NAMES="$(MACRO_NAMES)" \
  LIB_FILES="$(strip $(call corner_libs,SS) $(MACRO_LIBS))" \
  FAST_LIB_FILES="$(strip $(call corner_libs,FF) $(MACRO_LIBS))" \
  TYPICAL_LIB_FILES="$(strip $(call corner_libs,TT) $(MACRO_LIBS))" \
  SDC_FILE=$(FLOW_SDC) \
  RESULTS_DIR=$(FLOW_RESULTS) \
  REPORTS_DIR=$(FLOW_RESULTS)/reports \
  SCRIPTS_DIR=$(REPO_ROOT)/flow/scripts \
  CONSTRAINTS_DIR=$(REPO_ROOT)/constraints \
  FLOW_THREADS=$(FLOW_THREADS)

HASH := $(REPO_ROOT)/flow/hash_inputs.sh
RUN_STAGE := $(STAGE_ENV) $(REPO_ROOT)/flow/run_stage.sh
CONSTRAINT_FILES := $(wildcard $(REPO_ROOT)/constraints/*.sdc $(REPO_ROOT)/constraints/*.tcl)
STAGE_NAMES := floorplan scan_swap pdn place scan_stitch cts route eco eco_pick finish views
STAGE_COMMON := $(filter-out $(foreach name,$(STAGE_NAMES),$(REPO_ROOT)/flow/scripts/$(name).tcl),$(wildcard $(REPO_ROOT)/flow/scripts/*.tcl))
STAGE_INPUTS := $(PLATFORM_MANIFEST) $(FLOW_SDC) $(CONSTRAINT_FILES) $(STAGE_COMMON) $(REPO_ROOT)/flow/run_stage.sh
# Results repeat only at a fixed thread count and tool build, so both belong
# to every stage's hash.
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | tr -c 'A-Za-z0-9.+_-' _)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null | tr -c 'A-Za-z0-9.+_-' _)
STAGE_SETTINGS := $(ASAP7_USE_VT) $(FLOW_HOME) threads=$(FLOW_THREADS) openroad=$(OPENROAD_VERSION)

.PHONY: FORCE platform synth floorplan place cts route final views cells clean-flow
FORCE:

# platform
platform: $(PLATFORM_MANIFEST)

$(BUILD_DIR)/platform/hash.sha: FORCE
	@$(HASH) $@ $(REPO_ROOT)/flow/derive_platform.sh $(REPO_ROOT)/flow/check_platform.sh \
	  $(shell find $(FLOW_HOME)/platforms/asap7 -type f | sort)

$(PLATFORM_MANIFEST): $(BUILD_DIR)/platform/hash.sha
	$(REPO_ROOT)/flow/derive_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	$(REPO_ROOT)/flow/check_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	cd $(PLATFORM_DIR) && find . -type f | sort | xargs sha256sum > $@.tmp
	mv $@.tmp $@

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

ORFS_SYNTH := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_THREADS) \
  ASAP7_USE_VT="$(ASAP7_USE_VT)" SYNTH_ARGS="$(SYNTH_ARGS)" ABC_AREA=$(ABC_AREA) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

$(HASH_DIR)/yosys.sha: $(PLATFORM_MANIFEST) FORCE
	@$(HASH) $@ $(VERILOG_FILES) $(PLATFORM_MANIFEST) $(REPO_ROOT)/flow/config.mk $(REPO_ROOT)/flow/sources.mk \
	  -- $(ASAP7_USE_VT) $(SYNTH_ARGS) $(ABC_AREA) $(DONT_USE_CELLS) $(FLOW_HOME) threads=$(FLOW_THREADS) yosys=$(YOSYS_VERSION)

$(FLOW_RESULTS)/1_synth.v: $(HASH_DIR)/yosys.sha
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS) $@
	mkdir -p $(FLOW_RESULTS)/logs $(FLOW_RESULTS)/reports
	@echo "yosys: log $(FLOW_RESULTS)/logs/1_synth_yosys.log"
	@$(ORFS_SYNTH) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_RESULTS)/logs/1_synth_yosys.log 2>&1 \
	  || { tail -n 40 $(FLOW_RESULTS)/logs/1_synth_yosys.log; exit 1; }
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_RESULTS)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(HASH_DIR)/synth.sha: $(FLOW_RESULTS)/1_synth.v FORCE
	@$(HASH) $@ $(FLOW_RESULTS)/1_synth.v $(REPO_ROOT)/flow/synth_odb.tcl $(STAGE_INPUTS) -- $(STAGE_SETTINGS)

$(FLOW_RESULTS)/1_synth.odb: $(HASH_DIR)/synth.sha
	@$(RUN_STAGE) synth $(REPO_ROOT)/flow/synth_odb.tcl $(FLOW_RESULTS)/1_synth.v $@ synth

cells: $(FLOW_RESULTS)/1_synth.odb
	@$(REPO_ROOT)/flow/cell_count.sh $(FLOW_RESULTS)/reports/synth_stat.txt

# openroad stages
# stage name, input database, output database, check to run on the output,
# and optionally the script when it is not named after the stage, and settings
define stage
$(HASH_DIR)/$(1).sha: $(FLOW_RESULTS)/$(2) FORCE
	@$(HASH) $$@ $(FLOW_RESULTS)/$(2) $(REPO_ROOT)/flow/scripts/$(or $(5),$(1)).tcl $(STAGE_INPUTS) -- $(STAGE_SETTINGS) $(6)

$(FLOW_RESULTS)/$(3): $(HASH_DIR)/$(1).sha
	@$(6) $(RUN_STAGE) $(1) $(REPO_ROOT)/flow/scripts/$(or $(5),$(1)).tcl $(FLOW_RESULTS)/$(2) $$@ $(4)
endef

$(eval $(call stage,floorplan,1_synth.odb,2_1_floorplan.odb,floorplan))
$(eval $(call stage,scan_swap,2_1_floorplan.odb,2_2_scan_swap.odb,))
$(eval $(call stage,pdn,2_2_scan_swap.odb,2_3_pdn.odb,pdn))
$(eval $(call stage,place,2_3_pdn.odb,3_1_place.odb,))
$(eval $(call stage,scan_stitch,3_1_place.odb,3_2_scan_stitch.odb,place))

$(eval $(call stage,cts,3_2_scan_stitch.odb,4_cts.odb,place))
$(eval $(call stage,grt,4_cts.odb,5_1_grt.odb,,route,ROUTE_STEP=global))
$(eval $(call stage,route,5_1_grt.odb,5_2_route.odb,,route,ROUTE_STEP=detailed))
$(eval $(call stage,eco,5_2_route.odb,5_3_eco.odb,))
$(eval $(call stage,eco_pick,5_3_eco.odb,5_4_eco_pick.odb,))
$(eval $(call stage,finish,5_4_eco_pick.odb,6_final.odb,place))

# stream
# The GDS is streamed from the DEF that the finish stage writes beside the database.
PYTHON_EXE ?= python3
GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(HASH_DIR)/gds.sha: $(FLOW_RESULTS)/6_final.odb FORCE
	@$(HASH) $@ $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(REPO_ROOT)/flow/scripts/gds.py $(PLATFORM_MANIFEST)

$(FLOW_RESULTS)/6_final.gds: $(HASH_DIR)/gds.sha
	@rm -f $@
	@$(STAGE_ENV) $(PYTHON_EXE) $(REPO_ROOT)/flow/scripts/gds.py --design frame_builder \
	  --def $(FLOW_RESULTS)/6_final.def --cells $(GDS_FILES) --black-boxes $(MACRO_NAMES) \
	  --output $@ > $(FLOW_RESULTS)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_RESULTS)/logs/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_RESULTS)/logs/gds.log

# hand-off views
# The first session writes the netlist, the parasitics of each corner and the
# abstract; each mode's constraints and each corner's timing model have a
# session of their own.
VIEWS_DIR := $(FLOW_RESULTS)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_TEXTS := frame_builder.lef $(foreach mode,$(VIEW_MODES),frame_builder_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),frame_builder_$(corner).lib)
COMMITTED_VIEWS := $(REPO_ROOT)/views

$(eval $(call stage,views,6_final.odb,views/frame_builder.lef,,views,VIEW=layout))
$(foreach mode,$(VIEW_MODES),$(eval $(call stage,views_$(mode),6_final.odb,views/frame_builder_$(mode).sdc,,views,VIEW=$(mode))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage,views_$(corner),6_final.odb,views/frame_builder_$(corner).lib,,views,VIEW=$(corner))))
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/frame_builder_$(mode).sdc): $(VIEWS_DIR)/frame_builder.lef
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/frame_builder_$(corner).lib): $(VIEWS_DIR)/frame_builder_func.sdc

$(VIEWS_DIR)/frame_builder.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	@rm -f $@
	cp $< $@.part
	@$(STAGE_ENV) $(PYTHON_EXE) $(REPO_ROOT)/scripts/check_gds_layers.py $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

# committed text views
# views-compare fails when a committed view differs from the one just built;
# views-copy puts the built ones under views/ for review and commit.
.PHONY: views-compare views-copy
views-compare: views
	@differ=""; \
	for name in $(VIEW_TEXTS); do \
	  cmp -s $(VIEWS_DIR)/$$name $(COMMITTED_VIEWS)/$$name || differ="$$differ $$name"; \
	done; \
	if [ -n "$$differ" ]; then echo "views-compare: FAIL differ from $(VIEWS_DIR):$$differ"; exit 1; fi; \
	echo "views-compare: views/ matches $(VIEWS_DIR)"

views-copy: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(foreach name,$(VIEW_TEXTS),$(VIEWS_DIR)/$(name)) $(COMMITTED_VIEWS)/

floorplan: $(FLOW_RESULTS)/2_3_pdn.odb
place: $(FLOW_RESULTS)/3_2_scan_stitch.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_2_route.odb
final: $(FLOW_RESULTS)/6_final.gds
views: $(VIEWS_DIR)/frame_builder.gds $(foreach name,$(VIEW_TEXTS),$(VIEWS_DIR)/$(name))

clean-flow:
	rm -rf $(FLOW_RESULTS)
