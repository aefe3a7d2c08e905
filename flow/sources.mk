# design.json lists the RTL in compile order. Without it, the package comes
# first and every other file of rtl/ follows.
DESIGN_JSON_FILES := $(shell test -f $(REPO_ROOT)/design.json && python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_ROOT)/design.json)
ifneq ($(strip $(DESIGN_JSON_FILES)),)
VERILOG_FILES ?= $(addprefix $(REPO_ROOT)/,$(DESIGN_JSON_FILES))
else
VERILOG_FILES ?= $(REPO_ROOT)/rtl/frame_builder_pkg.sv \
  $(filter-out $(REPO_ROOT)/rtl/frame_builder_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/*.sv)))
endif
