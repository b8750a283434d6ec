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
	--input floorplan:flow/floorplan_ghz.tcl --input cts:flow/cts_post_ghz.tcl --input cts:flow/clock_tree_ghz.tcl --input cts:flow/scan_out_cut.tcl --input cts:flow/case_slew.tcl --input cts:flow/reset_legs.tcl --input cts:flow/port_buffers.tcl --input cts:eco/port_buffers_ghz.txt --input cts:flow/gate_flavour.tcl --input cts:eco/leg_delays_ghz.txt \
	--input grt:flow/spare_place.tcl --input grt:flow/grt_post_ghz.tcl --input grt:eco/spare_plan.py --input grt:eco/spare_mix.txt

ifeq ($(GRADE),ghz)
FLOW_VARIANT = $(GHZ_VARIANT)
FLOW_CONFIG = flow/config_ghz.mk
DESIGN_JSON = $(GHZ_DESIGN_JSON)
CORE_PERIOD_PS = $(GHZ_PERIOD_PS)
SIGNOFF_CONFIG = $(GHZ_CONFIG)
FLOW_STAGE_OPTIONS = $(GHZ_STAGE_OPTIONS)
RESET_OFFSET_RTL = $(GHZ_DIR)
RESET_OFFSET_PERIOD_NS = $(GHZ_PERIOD_PS)e-3
RESET_OFFSET_TOP = reset_offset_version_tb
RESET_OFFSET_BENCH = tb/reset_offset_version_tb.sv tb/reset_offset_tb.sv
RESET_OFFSET_VERSION = 2
SPARE_RESULTS = $(FLOW_RESULTS)
VIEWS_VARIANT = $(GHZ_VARIANT)-eco
VIEWS_RELEASE = eco
SPARE_PLAN_SECTION = Speed grades
# The grade's timing ECO reads port paths as sign-off reads them (flow/eco_swap_ghz.tcl); its swaps
# aim 6 ps over the 6 ps hold reserve (ghz4: sign-off +4.4 ps at FF after swaps to 4 ps)
ECO_SWAP_SCRIPT = flow/eco_swap_ghz.tcl
ECO_HOLD_MARGIN = 12
ECO_MAX_SWAPS = 200
ECO_INPUTS += flow/ghz.mk
# The 900 MHz grade's later releases build on base's stages, never on the grade's
ifneq ($(filter integration spare fix views-release-% signoff-release-%,$(MAKECMDGOALS)),)
$(error the goals $(filter integration spare fix views-release-% signoff-release-%,$(MAKECMDGOALS)) belong to the 900 MHz grade)
endif
else ifneq ($(GRADE),900)
$(error GRADE is 900 or ghz, not $(GRADE))
endif

.PHONY: ghz-rtl

# Release 1.5's patched RTL in a copy of the grade's own, with the grade's own patches after release 1.5's two
# (the clock gates of the context queue and the pin table without their late terms, then the wake-up of
# waiting misses by their own set and the invalidate's wait on the overflow list), and its design file
# with clk_core at 1.000 ns and the bench cases of the second patch at the end of two runs
GHZ_WITH = errors=+with_inject_double invalidate=+with_inv_overflow victim=+with_hit_slots

ghz-rtl:
	$(MAKE) --no-print-directory fix-rtl FIX_DIR=$(GHZ_DIR) FIX_WITH="$(GHZ_WITH)"
	patch -s -d $(GHZ_DIR) -p1 < eco/gate_enables.patch
	patch -s -d $(GHZ_DIR) -p1 < eco/wake_invalidate.patch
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

# Standard-cell power of a signed-off database at TT and SS (scripts/corner_power.tcl), with the
# workload's activity and each corner's parasitics from that sign-off run: the records' before-and-after
# figures, no check. POWER_RUN is the sign-off run's folder, POWER_PERIOD_PS the grade's core period
# (make corner-power POWER_RUN=build/signoff/fix POWER_PERIOD_PS=1111 for release 1.5).
POWER_RUN ?= $(GHZ_SIGNOFF)
POWER_PERIOD_PS ?= $(GHZ_PERIOD_PS)
POWER_WORK ?= $(OWN_CHECKS_WORK)/power_$(notdir $(POWER_RUN))
corner_power_libs = $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_*.lib*))) \
	$(foreach name,$(shell sed -n 's/^MACRO_NAMES = //p' flow/config.mk),$(abspath build/macro_liberty/$(name).lib))

.PHONY: corner-power

corner-power: macro-liberty
	mkdir -p $(POWER_WORK)
	for corner in TT SS; do \
		libs="$(call corner_power_libs,TT)"; [ $$corner = SS ] && libs="$(call corner_power_libs,SS)"; \
		CORE_PERIOD_PS=$(POWER_PERIOD_PS) POWER_LIBS="$$libs" POWER_ODB=$(POWER_RUN)/layout/final.odb \
		POWER_SDC=constraints/func.sdc POWER_SPEF=$(POWER_RUN)/parasitics/$$corner.spef \
		POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_CORNER=$$corner \
		POWER_OUT=$(POWER_WORK)/$$corner.txt taskset -c $(OWN_CHECKS_CPU) openroad -no_init -exit \
		scripts/corner_power.tcl > $(POWER_WORK)/$$corner.log 2>&1 || { tail -5 $(POWER_WORK)/$$corner.log; exit 1; }; \
		tail -1 $(POWER_WORK)/$$corner.log; \
	done
