# Physical flow of Tamarack-SAC through OpenROAD-flow-scripts, included by the top Makefile

FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_CPUS ?= 7-14
DESIGN_JSON ?= design.json

# The platform's config.mk overwrites DONT_USE_CELLS, so the full list goes on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_PLATFORM = $(FLOW_WORK)/platform/asap7
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(FLOW_VARIANT)
FLOW_MAKE = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-platform synth floorplan place cts route flow-check flow-ci flow-clean

flow-platform: $(FLOW_PLATFORM)/.derived

$(FLOW_PLATFORM)/.derived: flow/derive_tech.py
	$(PYTHON_EXE) flow/derive_tech.py --out $(FLOW_PLATFORM)
	touch $@

synth: flow-platform
	$(FLOW_MAKE) synth

floorplan: flow-platform
	$(FLOW_MAKE) floorplan

place: flow-platform
	$(FLOW_MAKE) place

cts: flow-platform
	$(FLOW_MAKE) cts

route: flow-platform
	$(FLOW_MAKE) route

# Single stages, rerun from the saved database of the stage before
flow-do-%: flow-platform
	$(FLOW_MAKE) do-$*

flow-check:
	$(PYTHON_EXE) scripts/check_floorplan.py --results $(FLOW_RESULTS) --placed 3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/tamarack_sac/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/tamarack_sac/$(FLOW_VARIANT) \
		$(FLOW_WORK)/objects/asap7/tamarack_sac/$(FLOW_VARIANT) $(FLOW_WORK)/reports/asap7/tamarack_sac/$(FLOW_VARIANT)

# CI: the flow through global placement, the checks of each mode's constraints, the macros and
# the supplies, then the floorplan and scan targets
FLOW_CI_DATABASE = 3_3_place_gp.odb

FLOW_CI_CHECK = $(FLOW_MAKE) run RUN_SCRIPT=flow/ci_checks.tcl CI_DATABASE=$(FLOW_CI_DATABASE) \
	CI_ASYNC_INPUTS="$(shell $(PYTHON_EXE) flow/design_json.py $(DESIGN_JSON) resets)"

flow-ci: flow-platform
	$(FLOW_MAKE) $(FLOW_RESULTS)/$(FLOW_CI_DATABASE)
	$(FLOW_CI_CHECK) RUN_LOG_NAME_STEM=ci_func CI_SDC=constraints/func.sdc CI_SETUP_CHECK=1 CI_PHYSICAL=1
	$(FLOW_CI_CHECK) RUN_LOG_NAME_STEM=ci_shift CI_SDC=constraints/shift.sdc CI_SETUP_CHECK=0 CI_PHYSICAL=0
	$(PYTHON_EXE) scripts/check_floorplan.py --results $(FLOW_RESULTS) --placed $(FLOW_CI_DATABASE)
