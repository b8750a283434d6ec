# Metal-only functional fix (release 1.5) on the routed database of the spare cells (release 1.4),
# included by the top Makefile
#
# The RTL change is eco/inject_double.patch, applied after eco/output_resets.patch to a copy of rtl/
# of its own, so that releases 1.0 to 1.4 build and are judged as before.

FIX_VARIANT ?= $(FLOW_VARIANT)-fix
FIX_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(FIX_VARIANT)
FIX_RTL_VARIANT = $(FIX_VARIANT)-rtl
FIX_RTL_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(FIX_RTL_VARIANT)
FIX_DIR = build/eco15
FIX_DESIGN_JSON = $(FIX_DIR)/design.json
# Block version in ID that release 1.5's bench expects, and its directed cases of the refused write at the
# end of the errors run (sign-off allows twelve runs)
FIX_VERSION = 2
FIX_RUNS =
FIX_WITH = errors=+with_inject_double
FIX_RTL_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(FIX_RTL_VARIANT) ,$(subst \
	DESIGN_JSON=$(DESIGN_JSON) ,DESIGN_JSON=$(FIX_DESIGN_JSON) ,$(FLOW_MAKE)))

.PHONY: fix-rtl fix-synth

# The patched RTL and its design.json
fix-rtl:
	rm -rf $(FIX_DIR)/rtl && mkdir -p $(FIX_DIR) && cp -r rtl $(FIX_DIR)/rtl
	patch -s -d $(FIX_DIR) -p1 < eco/output_resets.patch
	patch -s -d $(FIX_DIR) -p1 < eco/inject_double.patch
	$(PYTHON_EXE) eco/patched_design.py design.json $(FIX_DIR)/rtl | \
		$(PYTHON_EXE) eco/bench_version.py --version $(FIX_VERSION) $(addprefix --run ,$(FIX_RUNS)) \
		$(addprefix --with ,$(FIX_WITH)) > $(FIX_DESIGN_JSON)

# Fresh synthesis of the patched RTL, the reference of sign-off's equivalence check
fix-synth: fix-rtl flow-platform
	@stamp=$$(cat $$($(PYTHON_EXE) flow/design_json.py $(FIX_DESIGN_JSON) files) flow/config.mk \
		flow/synth_canonicalize.tcl flow/flow.sdc | sha256sum | cut -c1-64); \
	if [ "$$(cat $(FIX_RTL_RESULTS)/synth.stamp 2>/dev/null)" = "$$stamp" ] && [ -f $(FIX_RTL_RESULTS)/1_2_yosys.v ]; then \
		echo "stage fix-synth: unchanged, kept"; exit 0; \
	fi; \
	rm -rf $(FIX_RTL_RESULTS) && \
	$(FIX_RTL_MAKE) do-yosys-canonicalize do-yosys && \
	echo $$stamp > $(FIX_RTL_RESULTS)/synth.stamp

# The stage: spare cells wired to the design's nets in metal and vias, on release 1.4's routed
# database, then the finishing stage. Release 1.4's results stay as they are.
FIX_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(FIX_VARIANT) ,$(FLOW_MAKE))
FIX_CONFIG = signoff/tamarack_sac_fix.toml
FIX_GATES = eco/inject_double_gates.txt
FIX_INPUTS = flow/metal_fix.tcl $(FIX_GATES) eco/spare_mix.txt flow/integration_procs.tcl flow/connect_supplies.tcl \
	$(FIX_REFERENCE_INPUTS)
# The reference of sign-off's equiv: release 1.4's reference with the change synthesized on its own
# and spliced in (eco/reference_fix.py), since against a fresh synthesis of the patched RTL equiv
# cannot decide seven SEC-DED and tag write-data registers (make fix-equiv-fresh)
FIX_REFERENCE_INPUTS = eco/inject_double_reference.v eco/inject_double_reference.txt eco/reference_fix.py
FIX_REFERENCE_WORK = $(FIX_DIR)/reference
FIX_REFERENCE_LIBS = SIMPLE_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120
FIX_ROUTE_ITERATIONS ?= 10
FIX_COPIED = 1_2_yosys.v 1_synth.sdc 2_floorplan.odb scan_chains.txt

.PHONY: fix

# Redone only when the content of its inputs, its settings or release 1.4's stamp changed
fix: spare fix-rtl
	@stamp=$$( (cat $(SPARE_RESULTS)/spare.stamp $(FIX_INPUTS); echo $(FIX_ROUTE_ITERATIONS)) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(FIX_RESULTS)/fix.stamp 2>/dev/null)" = "$$stamp" ] && [ -f $(FIX_RESULTS)/6_final.gds ]; then \
		echo "stage fix: unchanged, kept"; exit 0; \
	fi; \
	echo "stage fix: running"; start=$$(date +%s); \
	rm -rf $(FIX_RESULTS) && mkdir -p $(FIX_RESULTS) && \
	for file in $(FIX_COPIED); do cp $(SPARE_RESULTS)/$$file $(FIX_RESULTS)/ || exit 1; done && \
	rm -rf $(FIX_REFERENCE_WORK) && mkdir -p $(FIX_REFERENCE_WORK) && \
	for lib in $(FIX_REFERENCE_LIBS); do \
		zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$$lib.lib.gz > $(FIX_REFERENCE_WORK)/$$lib.lib || exit 1; done && \
	yosys -q -l $(FIX_REFERENCE_WORK)/yosys.log -p "read_verilog -sv eco/inject_double_reference.v; \
		synth -flatten -top inject_double_reference; splitnets -ports; \
		abc $(foreach lib,$(FIX_REFERENCE_LIBS),-liberty $(FIX_REFERENCE_WORK)/$(lib).lib); opt_clean; \
		write_verilog -noattr -noexpr $(FIX_REFERENCE_WORK)/module.v" && \
	$(PYTHON_EXE) eco/reference_fix.py $(SPARE_RESULTS)/1_2_synth_eco.v $(FIX_REFERENCE_WORK)/module.v \
		eco/inject_double_reference.txt $(FIX_RESULTS)/1_2_synth_fix.v && \
	$(FIX_MAKE) run RUN_SCRIPT=flow/metal_fix.tcl RUN_LOG_NAME_STEM=5_5_fix \
		FIX_START_DB=$(abspath $(SPARE_RESULTS))/6_final.odb FIX_GATES=$(abspath $(FIX_GATES)) FIX_GATES_NAME=$(FIX_GATES) \
		FIX_MIX=$(abspath eco/spare_mix.txt) INT_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) && \
	$(FIX_MAKE) do-finish && $(FIX_MAKE) do-gds && \
	echo $$stamp > $(FIX_RESULTS)/fix.stamp && \
	echo "stage fix: done in $$(( ($$(date +%s) - start) / 60 )) min"

# Slack through the taken spare cells at every corner and mode (scripts/fix_paths.tcl), from the
# layout, parasitics and Liberty files of the sign-off run, each in a session of its own
FIX_SIGNOFF = build/signoff/fix
FIX_PATHS_WORK = $(OWN_CHECKS_WORK)/fix_paths
FIX_PATHS_CPUS ?= $(OWN_CHECKS_CPU)

.PHONY: fix-paths

define fix_paths_session
	PATHS_STA=$(FIX_SIGNOFF)/timing/$(2)/$(1)/sta.tcl PATHS_ODB=$(FIX_SIGNOFF)/layout/final.odb \
		PATHS_SPEF=$(FIX_SIGNOFF)/parasitics/$(1).spef PATHS_SDC=constraints/$(2).sdc \
		PATHS_RECORD=$(FIX_RESULTS)/fix_record.txt PATHS_OUT=$(FIX_PATHS_WORK)/$(1)_$(2).txt \
		taskset -c $(FIX_PATHS_CPUS) openroad -no_splash -exit scripts/fix_paths.tcl \
		> $(FIX_PATHS_WORK)/$(1)_$(2).log 2>&1 &
endef

fix-paths: macro-liberty
	rm -rf $(FIX_PATHS_WORK) && mkdir -p $(FIX_PATHS_WORK)
	$(foreach corner,SS TT FF,$(foreach mode,func shift,$(call fix_paths_session,$(corner),$(mode)))) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 3 $(FIX_PATHS_WORK)/*.log; exit 1; }
	$(PYTHON_EXE) eco/fix_paths_table.py $(FIX_PATHS_WORK) | tee $(FIX_PATHS_WORK)/table.txt

# The configuration's [frozen] except list against the stage's record
.PHONY: check-frozen-except-fix selftest-frozen-except-fix

check-frozen-except-fix:
	$(OWN_RUN) eco/frozen_except.py $(FIX_RESULTS) --record fix --config $(FIX_CONFIG)

selftest-frozen-except-fix:
	mkdir -p $(SELFTEST_WORK)
	! $(OWN_RUN) eco/frozen_except.py $(FIX_RESULTS) --record fix --config $(FIX_CONFIG) --without fix_refused \
		> $(SELFTEST_WORK)/frozen_except_fix.log 2>&1
	grep -q "^FAIL  fix_refused: changed by the ECO, not under except" $(SELFTEST_WORK)/frozen_except_fix.log
	@echo "frozen_except.py failed with fix_refused left out of the list, as it must"

# equiv against a fresh synthesis of the patched RTL, a listed miss: seven XOR-tree registers stay
# undecided (fix-dev1-logic), as in release 1.1 (Tamarack-SAC design review, W-14)
.PHONY: fix-equiv-fresh

fix-equiv-fresh: fix fix-synth
	signoff run $(FIX_CONFIG) --only equiv -D variant=$(FIX_VARIANT) -D released=$(SPARE_VARIANT) \
		-D reference=../$(FIX_RTL_VARIANT)/1_2_yosys.v --out build/signoff/fix-equiv-fresh -j $(SIGNOFF_CORES)
