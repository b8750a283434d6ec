# Release 2.0, the 1 GHz grade: release 1.5's function built anew from synthesis as a flow variant of
# its own, included by the top Makefile last. GRADE=ghz gives any flow, ECO, check or sign-off goal the
# grade's variant, configuration, design file, core period, sign-off configuration and stage stamps,
# and make ghz-GOAL is GOAL with it (make ghz-place, make ghz-eco, make ghz-early). A variant on the
# command line, such as the grade's ECO variant ghz-eco, still wins.

GRADE ?= 900
GHZ_VARIANT = ghz
GHZ_DIR = build/ghz
GHZ_DESIGN_JSON = $(GHZ_DIR)/design.json
GHZ_CONFIG = signoff/tamarack_sac_ghz.toml
GHZ_PERIOD_PS = 1000
GHZ_STAGE_OPTIONS = --config flow/config.mk --config flow/config_ghz.mk --design $(GHZ_DESIGN_JSON) \
	--input floorplan:flow/floorplan_ghz.tcl --input cts:flow/cts_post_ghz.tcl --input cts:flow/reset_legs.tcl --input cts:flow/gate_flavour.tcl --input cts:eco/leg_delays.txt \
	--input grt:flow/spare_place.tcl --input grt:eco/spare_plan.py --input grt:eco/spare_mix.txt

ifeq ($(GRADE),ghz)
FLOW_VARIANT = $(GHZ_VARIANT)
FLOW_CONFIG = flow/config_ghz.mk
DESIGN_JSON = $(GHZ_DESIGN_JSON)
CORE_PERIOD_PS = $(GHZ_PERIOD_PS)
SIGNOFF_CONFIG = $(GHZ_CONFIG)
FLOW_STAGE_OPTIONS = $(GHZ_STAGE_OPTIONS)
RESET_OFFSET_RTL = $(GHZ_DIR)
RESET_OFFSET_PERIOD_NS = $(GHZ_PERIOD_PS)e-3
SPARE_RESULTS = $(FLOW_RESULTS)
VIEWS_VARIANT = $(GHZ_VARIANT)-eco
VIEWS_RELEASE = eco
SPARE_PLAN_SECTION = Speed grades
# The 900 MHz grade's later releases build on base's stages, never on the grade's
ifneq ($(filter integration spare fix views-release-% signoff-release-%,$(MAKECMDGOALS)),)
$(error the goals $(filter integration spare fix views-release-% signoff-release-%,$(MAKECMDGOALS)) belong to the 900 MHz grade)
endif
else ifneq ($(GRADE),900)
$(error GRADE is 900 or ghz, not $(GRADE))
endif

.PHONY: ghz-rtl

# Release 1.5's patched RTL in a copy of the grade's own, with the grade's own patch after release 1.5's two
# (the clock gates of the context queue and the pin table without their late terms), and its design file with clk_core at 1.000 ns
ghz-rtl:
	$(MAKE) --no-print-directory fix-rtl FIX_DIR=$(GHZ_DIR)
	patch -s -d $(GHZ_DIR) -p1 < eco/gate_enables.patch
	$(PYTHON_EXE) eco/grade_design.py $(GHZ_DESIGN_JSON) --clock clk_core --period-ns $(GHZ_PERIOD_PS)e-3

ghz-%: ghz-rtl
	$(MAKE) --no-print-directory $* GRADE=ghz

# Releases 1.0 to 1.5 unchanged: the stamps of the 900 MHz grade's flow stages and the inputs of its ECO
# stages against the digests of release 1.5's commit (flow/release15_stamps.json, written by
# flow/release_stamps.py --write in a checkout of release 1.5). The self-test reads the constraints as
# the 1 GHz grade reads them, which must show.
RELEASE_STAMP_GROUPS = \
	--group "eco=flow/eco_swap.tcl flow/eco.tcl flow/connect_supplies.tcl constraints/func.sdc" \
	--group "integration=$(INT_INPUTS) $(INT_LEG_DELAYS) $(INT_PORT_BUFFERS) flow/config.mk flow/synth_canonicalize.tcl flow/flow.sdc" \
	--group "spare=$(SPARE_INPUTS)" \
	--group "fix=$(FIX_INPUTS) eco/inject_double.patch eco/bench_version.py" \
	--group "shift=constraints/shift.sdc"
RELEASE_STAMPS = $(PYTHON_EXE) flow/release_stamps.py --settings '$(FLOW_DONT_USE)' $(RELEASE_STAMP_GROUPS)

.PHONY: ghz-stamps selftest-ghz-stamps

ghz-stamps:
	$(RELEASE_STAMPS) --against flow/release15_stamps.json

selftest-ghz-stamps:
	mkdir -p $(SELFTEST_WORK)
	! $(RELEASE_STAMPS) --period $(GHZ_PERIOD_PS) --against flow/release15_stamps.json > $(SELFTEST_WORK)/stamps.log 2>&1
	grep -q "^FAIL  inputs eco: " $(SELFTEST_WORK)/stamps.log
	@echo "release_stamps.py failed with the constraints read at the 1 GHz grade's period, as it must"
