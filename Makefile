# Tamarack-SAC build, test and sign-off

SHELL := /bin/bash
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG = signoff/tamarack_sac.toml
SIGNOFF_CORES ?= 4
# Extra options of the whole sign-off run, such as --record
SIGNOFF_FLAGS ?=

.PHONY: help lint macro-liberty bench mutants coverage function early check check-floorplan-selftest signoff

help:
	@echo "make lint | bench | mutants | coverage | model | synth | floorplan | place | cts | grt | route | eco | final | views | check | signoff"

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/views.mk

# RTL
RTL_FILES = $(shell $(PYTHON_EXE) flow/design_json.py design.json files)

lint:
	verilator --lint-only -Wall --top-module tamarack_sac \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v macros/*.sv $(RTL_FILES)

# The SRAM macros' Liberty views without power, which the sign-off configuration names
macro-liberty:
	$(PYTHON_EXE) scripts/macro_liberty.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --out build/macro_liberty

# Function checks of the sign-off command, each in a folder of its own
bench: macro-liberty
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants: macro-liberty
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage: macro-liberty
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

function: macro-liberty
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the globally placed database
early: macro-liberty
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/$(FLOW_CI_DATABASE) --out build/signoff/early -j $(SIGNOFF_CORES)

# The floorplan check must fail on a chain list with one flop moved to another chain
check-floorplan-selftest:
	$(PYTHON_EXE) scripts/corrupt_chains.py $(FLOW_RESULTS)/scan_chains.txt build/selftest/scan_chains.txt
	! $(PYTHON_EXE) scripts/check_floorplan.py --results $(FLOW_RESULTS) --placed $(FLOW_CI_DATABASE) \
		--chains build/selftest/scan_chains.txt > build/selftest/check_floorplan.log 2>&1
	grep -q "FAIL" build/selftest/check_floorplan.log
	@echo "check_floorplan.py failed on the corrupted chain list, as it must"

# Continuous integration: design, bench, coverage and mutants, the four-state run, then the flow through global
# placement with its checks, and the self-tests of the quick own checks
check: function xcheck flow-ci early check-floorplan-selftest selftest-xcheck selftest-gds selftest-derived-tech

# Full sign-off from a clean checkout: every stage to GDS, the timing ECO, the whole sign-off run
# on the ECO's result, then the project's own checks of what the sign-off command does not measure
signoff: eco macro-liberty
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) --out build/signoff/full -j $(SIGNOFF_CORES) \
		$(SIGNOFF_FLAGS); \
	verdict=$$?; $(MAKE) own-checks own-checks-selftest FLOW_VARIANT=$(ECO_VARIANT) && exit $$verdict
