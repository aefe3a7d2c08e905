REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := all
.PHONY: all

all: place

# implementation
include $(REPO_ROOT)/flow/flow.mk

# verification
# bench, model, lint and ci targets go here
