# Physical flow of Tamarack-SAC through OpenROAD-flow-scripts, included by the top Makefile

FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_CPUS ?= 7-14
DESIGN_JSON ?= design.json
# The flow's configuration, the core period in ps that the constraints read, and the options that give
# a grade's stages stamps of their own (flow/stages.py); the defaults are the 900 MHz grade's
FLOW_CONFIG ?= flow/config.mk
CORE_PERIOD_PS ?= 1111
FLOW_STAGE_OPTIONS ?=
# Committed inputs as a stamp reads them, each constraint file as the grade reads it
STAMP_CAT = $(PYTHON_EXE) flow/stamp_cat.py --period $(CORE_PERIOD_PS)

# The platform's config.mk overwrites DONT_USE_CELLS, so the full list goes on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_PLATFORM = $(FLOW_WORK)/platform/asap7
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(FLOW_VARIANT)
FLOW_MAKE = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-platform synth floorplan place cts grt route eco final views flow-check flow-ci flow-clean

# The platform copy is derived again only when the script changes.
flow-platform:
	@digest=$$(sha256sum flow/derive_tech.py | cut -c1-64); \
	if [ "$$(cat $(FLOW_PLATFORM)/.derived 2>/dev/null)" != "$$digest" ]; then \
		$(PYTHON_EXE) flow/derive_tech.py --out $(FLOW_PLATFORM) && echo $$digest > $(FLOW_PLATFORM)/.derived; \
	fi

# Stages in order; each is redone only when the content of its inputs changed (flow/stages.py)
FLOW_STAGES = $(PYTHON_EXE) flow/stages.py --results $(FLOW_RESULTS) --make '$(FLOW_MAKE)' \
	--settings '$(FLOW_DONT_USE)' --period $(CORE_PERIOD_PS) $(FLOW_STAGE_OPTIONS)

synth floorplan place cts grt route final: flow-platform
	$(FLOW_STAGES) $@

# Timing ECO on the routed database, as a variant of its own (FLOW_VARIANT-eco): sign-off
# extracts the routed result, flow/eco_swap.tcl swaps cells on the missing paths to their twins of
# another threshold flavour (same outline and pins, so no wire changes), and the finishing stage
# runs again. Endpoints still under zero after the swaps are listed in eco_misses.txt. With
# ECO_INSERT=1, flow/eco.tcl then repairs them with new cells and routes the touched nets; that
# route still ends with violations (runs/eco.rst), so it runs only on request, and where it fails,
# eco_failed.txt says so and the swapped database goes on. The pre-ECO results stay as they are.
# Like the stages, the ECO is redone only when the content of its inputs changed: the stamps of
# the stages before it, its scripts and the constraints that the swaps read.
ECO_VARIANT ?= $(FLOW_VARIANT)-eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(ECO_VARIANT)
ECO_SPEF_RUN = build/signoff/eco-spef-$(FLOW_VARIANT)
ECO_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(ECO_VARIANT) ,$(FLOW_MAKE))
ECO_COPIED = 1_2_yosys.v 1_synth.sdc 2_floorplan.odb scan_chains.txt 5_3_fillcell.odb
ECO_SWAP_SCRIPT ?= flow/eco_swap.tcl
ECO_INPUTS = $(FLOW_RESULTS)/stages.json $(ECO_SWAP_SCRIPT) flow/eco.tcl flow/connect_supplies.tcl \
	constraints/func.sdc
ECO_INSERT ?= 0
# The swaps aim at 4 ps above zero on both checks, since the session reads hold at the fast
# corner up to 3.5 ps below sign-off on port and scan-input paths (run eco-swap-rel3).
ECO_SETUP_MARGIN ?= 4
ECO_HOLD_MARGIN ?= 4
ECO_MAX_SWAPS ?= 60
# The route of the touched nets settled after its fourth iteration on base, so it stops after the fifth.
ECO_ROUTE_ITERATIONS ?= 5
ECO_SWAP_RUN = $(ECO_MAKE) run RUN_SCRIPT=$(ECO_SWAP_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_swap \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_SWAPS=$(ECO_MAX_SWAPS) \
	ECO_SPEF_DIR=$(abspath $(ECO_SPEF_RUN))/parasitics
ECO_RUN = $(ECO_MAKE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT_DB=5_4_eco_swap.odb \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SPEF_DIR=$(abspath $(ECO_SPEF_RUN))/parasitics

eco: final macro-liberty
	@stamp=$$($(STAMP_CAT) $(ECO_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(ECO_RESULTS)/eco.stamp 2>/dev/null)" = "$$stamp" ] && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
		echo "stage eco: unchanged, kept"; exit 0; \
	fi; \
	echo "stage eco: running"; start=$$(date +%s); \
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FLOW_VARIANT) --out $(ECO_SPEF_RUN) \
		-j $(SIGNOFF_CORES) && \
	for file in $(ECO_COPIED); do cp $(FLOW_RESULTS)/$$file $(ECO_RESULTS)/ || exit 1; done && \
	if $(ECO_SWAP_RUN); then \
		cp $(ECO_RESULTS)/5_4_eco_swap.odb $(ECO_RESULTS)/5_route.odb && \
		cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc; \
	else \
		echo "stage eco: threshold swaps FAILED, see 5_4_eco_swap.log; the routed database goes on unchanged"; \
		echo "the ECO failed; this is the routed database of $(FLOW_VARIANT) unchanged" > $(ECO_RESULTS)/eco_failed.txt; \
		cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/; \
	fi && \
	if [ -s $(ECO_RESULTS)/eco_misses.txt ]; then \
		echo "stage eco: $$(wc -l < $(ECO_RESULTS)/eco_misses.txt) endpoints under zero after the swaps (eco_misses.txt)"; \
		if [ "$(ECO_INSERT)" = 1 ]; then \
			$(ECO_RUN) || { \
			echo "stage eco: cell insertion FAILED, see 5_4_eco.log; the swapped database goes on"; \
			echo "the cell insertion failed; this is the database of the threshold swaps" > $(ECO_RESULTS)/eco_failed.txt; \
			cp $(ECO_RESULTS)/5_4_eco_swap.odb $(ECO_RESULTS)/5_route.odb; }; \
		fi; \
	fi && \
	$(ECO_MAKE) do-finish && $(ECO_MAKE) do-gds && \
	echo $$stamp > $(ECO_RESULTS)/eco.stamp && \
	echo "stage eco: done in $$(( ($$(date +%s) - start) / 60 )) min"

# Self-test of the untouched-net check: one routed net of the database gets its wire shifted by a
# track, and the ECO must stop on it.
ECO_SELFTEST_NET ?= net13204
ECO_SELFTEST_VARIANT = ecotest-$(FLOW_VARIANT)
ECO_SELFTEST_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(ECO_SELFTEST_VARIANT) ,$(FLOW_MAKE))
ECO_SELFTEST_LOG = $(FLOW_WORK)/logs/asap7/tamarack_sac/$(ECO_SELFTEST_VARIANT)/5_4_eco_selftest.log

.PHONY: eco-selftest
eco-selftest: flow-platform macro-liberty
	rm -rf $(FLOW_WORK)/results/asap7/tamarack_sac/$(ECO_SELFTEST_VARIANT)
	mkdir -p $(FLOW_WORK)/results/asap7/tamarack_sac/$(ECO_SELFTEST_VARIANT)
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_WORK)/results/asap7/tamarack_sac/$(ECO_SELFTEST_VARIANT)/
	if $(ECO_SELFTEST_MAKE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_selftest \
		ECO_SELFTEST_NET=$(ECO_SELFTEST_NET); then \
		echo "eco-selftest: FAILED, the check passed a shifted wire"; exit 1; fi
	grep -q "ECO: 1 untouched nets changed: $(ECO_SELFTEST_NET)$$" $(ECO_SELFTEST_LOG)
	@echo "eco-selftest: passed, the check stopped on $(ECO_SELFTEST_NET)"

# Single ORFS steps, rerun from the saved database of the step before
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

# Hand-off views of release 2.0 (make views) or of release 1.5 (make views-release-1.5), or of the variant that
# VIEWS_VARIANT names after the goal VIEWS_RELEASE. Every model
# and every mode's SDC is written in a session of its own, from sign-off's SPEF of that corner,
# and the checks in scripts/views.mk then read what was written.
VIEWS_VARIANT ?= $(FLOW_VARIANT)-fix
VIEWS_RELEASE ?= fix
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(VIEWS_VARIANT)
VIEWS_DIR ?= build/views
VIEWS_SPEF_RUN ?= build/signoff/views-$(VIEWS_VARIANT)
VIEWS_CPUS ?= $(FLOW_CPUS)
VIEWS_THREADS ?= 2
VIEWS_SESSION = taskset -c $(VIEWS_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VIEWS_VARIANT) \
	DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(abspath $(VIEWS_DIR))/logs \
	run RUN_SCRIPT=flow/views.tcl VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_SPEF = $(abspath $(VIEWS_SPEF_RUN))/parasitics

.PHONY: views views-release-1.5 views-build view-parasitics view-files

views:
	$(MAKE) --no-print-directory views-build GRADE=ghz

views-release-1.5:
	$(MAKE) --no-print-directory views-build VIEWS_DIR=build/views-release-1.5

# The release's goal is made in the recipe: a prerequisite list is expanded where this file is read,
# before the grade's file sets VIEWS_RELEASE, which made release 2.0's views build release 1.5's goal
views-build:
	$(MAKE) --no-print-directory $(VIEWS_RELEASE) macro-liberty
	$(MAKE) --no-print-directory view-parasitics
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory view-checks

# Sign-off's own extraction of the final database, one SPEF a corner
view-parasitics:
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(VIEWS_VARIANT) --out $(VIEWS_SPEF_RUN) \
		-j $(SIGNOFF_CORES)

view-files: flow-platform
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_SESSION) CORNERS=slow VIEWS_CORNER=SS VIEWS_SPEF=$(VIEWS_SPEF)/SS.spef RUN_LOG_NAME_STEM=views_SS
	$(VIEWS_SESSION) CORNERS=typical VIEWS_CORNER=TT VIEWS_SPEF=$(VIEWS_SPEF)/TT.spef RUN_LOG_NAME_STEM=views_TT
	$(VIEWS_SESSION) CORNERS=fast VIEWS_CORNER=FF VIEWS_SPEF=$(VIEWS_SPEF)/FF.spef RUN_LOG_NAME_STEM=views_FF
	$(VIEWS_SESSION) CORNERS=slow VIEWS_MODE=func VIEWS_SPEF=$(VIEWS_SPEF)/SS.spef RUN_LOG_NAME_STEM=views_func
	$(VIEWS_SESSION) CORNERS=slow VIEWS_MODE=shift VIEWS_SPEF=$(VIEWS_SPEF)/SS.spef RUN_LOG_NAME_STEM=views_shift
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/tamarack_sac.gds
	cp $(VIEWS_RESULTS)/scan_chains.txt $(VIEWS_DIR)/tamarack_sac_scan_chains.txt
	for corner in SS TT FF; do cp $(VIEWS_SPEF)/$$corner.spef $(VIEWS_DIR)/tamarack_sac_$$corner.spef || exit 1; done
