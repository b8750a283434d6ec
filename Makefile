# Tamarack-SAC build, test and sign-off

SHELL := /bin/bash
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG = signoff/tamarack_sac.toml
SIGNOFF_CORES ?= 8

.PHONY: help lint bench mutants coverage function early check signoff model

help:
	@echo "make lint | bench | mutants | model | synth | floorplan | place | cts | route | final | check | signoff | views"

include flow/flow.mk
-include model/model.mk

# RTL
RTL_FILES = $(shell $(PYTHON_EXE) flow/design_json.py design.json files)

lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module tamarack_sac \
		$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*ICG*) macros/*.sv $(RTL_FILES)

# Function checks of the sign-off command, each in a folder of its own
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_CORES)
