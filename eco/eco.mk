# Integration ECO (release 1.1) on the routed database of release 1.0, included by the top Makefile
#
# The RTL change is eco/output_resets.patch, applied to a copy of rtl/ in build/eco, which
# sign-off's rtl check proves the ECO's netlist against. The patched copy is also synthesised, to
# show the synchronizers kept apart. The reference of sign-off's equiv check is release 1.0's
# synthesized netlist with the same change made in it (flow/synth_eco.tcl), since a fresh
# synthesis pairs the SEC-DED XOR trees differently and equiv cannot decide six registers between
# the two (run int-full3). The layout change is made by flow/integration_eco.tcl on release 1.0's
# routed database, whose scripts stay as they are.

INT_VARIANT ?= $(FLOW_VARIANT)-integration
INT_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(INT_VARIANT)
INT_RTL_VARIANT = $(INT_VARIANT)-rtl
INT_RTL_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(INT_RTL_VARIANT)
INT_DIR = build/eco
INT_DESIGN_JSON = $(INT_DIR)/design.json
INT_CONFIG = signoff/tamarack_sac_integration.toml
INT_WORK = $(INT_DIR)/timing
INT_SPEF_RUN = build/signoff/integration-spef-$(ECO_VARIANT)
INT_SPEF = $(abspath $(INT_SPEF_RUN))/parasitics
INT_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(INT_VARIANT) ,$(FLOW_MAKE))
INT_RTL_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(INT_RTL_VARIANT) ,$(subst \
	DESIGN_JSON=$(DESIGN_JSON) ,DESIGN_JSON=$(INT_DESIGN_JSON) ,$(FLOW_MAKE)))
# Hold margin of the ECO: a flat top reads hold inside a block 4 to 6 ps worse than the block alone.
INT_HOLD_MARGIN ?= 6
INT_SETUP_MARGIN ?= 4
INT_DELAY_CELL ?= BUFx2_ASAP7_75t_R
INT_ROUTE_ITERATIONS ?= 10
INT_INPUTS = eco/output_resets.patch eco/patched_design.py eco/judge_swaps.py eco/timing_sessions.sh \
	flow/integration_eco.tcl flow/integration_procs.tcl flow/integration_repair.tcl flow/integration_timing.tcl \
	flow/integration_slew.tcl \
	flow/synth_eco.tcl \
	flow/connect_supplies.tcl constraints/func.sdc constraints/shift.sdc
INT_THREADS ?= 2
# What an attempt of the run learns for the next one, in the run's own results: sites of new cells
# named in the violations that the route and its repair rounds left, held nets named there, and
# held nets that a new cell's site sent back to the router and that came out over the slew bound
INT_AVOID_FILE = $(INT_RESULTS)/integration_avoid.txt
INT_EXTRA_FILE = $(INT_RESULTS)/integration_extra_nets.txt
INT_KEEP_FILE = $(INT_RESULTS)/integration_keep.txt
INT_ATTEMPTS ?= 3
# The ECO's slew bound on the nets that it routes, at SS: the library's 320 ps limit less 10% for
# the difference between the ECO's extraction and sign-off's
INT_SLEW_BOUND_PS ?= 288
# Delay cells in the output synchronizers' reset legs, a port and a count a line, so that a reset
# leg arrives about with the output flop's leg (INT_LEG_DELAYS= leaves them out, as release 1.1 did)
INT_LEG_DELAYS ?= eco/leg_delays.txt
# Outputs that get a buffer beside their pin, a port a line, so that the timing model reads the
# long wire to the pin as a net inside the block (INT_PORT_BUFFERS= leaves them out, as release 1.2
# did)
INT_PORT_BUFFERS ?= eco/port_buffers.txt

.PHONY: integration-rtl integration-synth integration check-frozen-except selftest-frozen-except

# The patched RTL and its design.json
integration-rtl:
	rm -rf $(INT_DIR)/rtl && mkdir -p $(INT_DIR) && cp -r rtl $(INT_DIR)/rtl
	patch -s -d $(INT_DIR) -p1 < eco/output_resets.patch
	$(PYTHON_EXE) eco/patched_design.py design.json $(INT_DIR)/rtl > $(INT_DESIGN_JSON)

# Synthesis of the patched RTL, the reference of sign-off's equivalence check
integration-synth: integration-rtl flow-platform
	@stamp=$$(cat $$($(PYTHON_EXE) flow/design_json.py $(INT_DESIGN_JSON) files) flow/config.mk \
		flow/synth_canonicalize.tcl flow/flow.sdc | sha256sum | cut -c1-64); \
	if [ "$$(cat $(INT_RTL_RESULTS)/synth.stamp 2>/dev/null)" = "$$stamp" ] && [ -f $(INT_RTL_RESULTS)/1_2_yosys.v ]; then \
		echo "stage integration-synth: unchanged, kept"; exit 0; \
	fi; \
	rm -rf $(INT_RTL_RESULTS) && \
	$(INT_RTL_MAKE) do-yosys-canonicalize do-yosys && \
	echo $$stamp > $(INT_RTL_RESULTS)/synth.stamp

INT_TIMING = INT_WORK=$(INT_WORK) INT_SPEF=$(INT_SPEF) INT_DB=$(abspath $(ECO_RESULTS))/6_final.odb \
	INT_HOLD_MARGIN=$(INT_HOLD_MARGIN) INT_SETUP_MARGIN=$(INT_SETUP_MARGIN) INT_THREADS=$(INT_THREADS) \
	FLOW_CPUS=$(FLOW_CPUS) eco/timing_sessions.sh

# New cells keep two free sites from other new cells. The second stages, the copied buffer chains
# and the delay buffers take a site under held wires where it lies 2 um nearer than a clear one,
# and those wires are routed again.
INT_SITE_GAP ?= 2
INT_NEAR_FIRST ?= 1
INT_REPAIR_ROUNDS ?= 2
# Longest wire between repeaters on the long reset and set nets of the output synchronizers
INT_MAX_WIRE_UM ?= 60
INT_RUN = $(INT_MAKE) run RUN_SCRIPT=flow/integration_eco.tcl \
	INT_START_DB=$(abspath $(ECO_RESULTS))/6_final.odb INT_SWAPS=$(abspath $(INT_WORK))/swaps.txt \
	INT_HOLD=$(abspath $(INT_WORK))/hold.txt INT_DELAY_CELL=$(INT_DELAY_CELL) \
	INT_ROUTE_ITERATIONS=$(INT_ROUTE_ITERATIONS) INT_SITE_GAP=$(INT_SITE_GAP) INT_CLEAR_ROWS=0 \
	INT_NEAR_FIRST=$(INT_NEAR_FIRST) INT_CLEAR_STRICT=0 INT_AVOID=$(abspath $(INT_AVOID_FILE)) \
	INT_EXTRA_NETS=$(abspath $(INT_EXTRA_FILE)) INT_KEEP_NETS=$(abspath $(INT_KEEP_FILE)) INT_MAX_WIRE_UM=$(INT_MAX_WIRE_UM) \
	INT_LEG_DELAYS=$(if $(INT_LEG_DELAYS),$(abspath $(INT_LEG_DELAYS))) \
	INT_PORT_BUFFERS=$(if $(INT_PORT_BUFFERS),$(abspath $(INT_PORT_BUFFERS)))
# Repair rounds route again the nets of the violations that a route left, in sessions of their own
INT_REPAIR = $(INT_MAKE) run RUN_SCRIPT=flow/integration_repair.tcl INT_ROUTE_ITERATIONS=$(INT_ROUTE_ITERATIONS) \
	INT_AVOID=$(abspath $(INT_AVOID_FILE)) INT_EXTRA_NETS=$(abspath $(INT_EXTRA_FILE))
# Slew repair of the routed nets at SS (flow/integration_slew.tcl), in a session of its own
INT_SLEW = INT_WORK=$(INT_WORK) INT_SPEF=$(INT_SPEF) INT_SCRIPT=flow/integration_slew.tcl INT_ROUTED_DB=$(abspath $(INT_RESULTS))/5_route.odb \
	INT_LAYER_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl INT_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	INT_NETS=$(abspath $(INT_RESULTS))/integration_nets.txt INT_CLEARED=$(abspath $(INT_RESULTS))/integration_cleared.txt \
	INT_KEEP_NETS=$(abspath $(INT_KEEP_FILE)) INT_SLEW_BOUND_PS=$(INT_SLEW_BOUND_PS) \
	INT_SLEW_RECORD=$(abspath $(INT_RESULTS))/integration_slew.txt INT_SLEW_SPEF=$(abspath $(INT_WORK))/slew_SS.spef \
	INT_THREADS=$(INT_THREADS) FLOW_CPUS=$(FLOW_CPUS) eco/timing_sessions.sh slew none SS:func

# The ECO: threshold swaps judged one corner a session, then the edits, the delay buffers and the
# route of the touched nets, then the finishing stage. Redone only when the content of its inputs
# or of release 1.0's stamps changed.
integration: eco integration-synth macro-liberty
	@stamp=$$($(STAMP_CAT) $(ECO_RESULTS)/eco.stamp $(INT_RTL_RESULTS)/synth.stamp $(INT_INPUTS) $(INT_LEG_DELAYS) $(INT_PORT_BUFFERS) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(INT_RESULTS)/integration.stamp 2>/dev/null)" = "$$stamp" ] && [ -f $(INT_RESULTS)/6_final.gds ]; then \
		echo "stage integration: unchanged, kept"; exit 0; \
	fi; \
	echo "stage integration: running"; start=$$(date +%s); \
	rm -rf $(INT_RESULTS) $(INT_WORK) && mkdir -p $(INT_RESULTS) $(INT_WORK) && \
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(ECO_VARIANT) --out $(INT_SPEF_RUN) \
		-j $(SIGNOFF_CORES) && \
	for file in 1_2_yosys.v 1_synth.sdc 2_floorplan.odb scan_chains.txt; do \
		cp $(ECO_RESULTS)/$$file $(INT_RESULTS)/ || exit 1; done && \
	$(INT_MAKE) run RUN_SCRIPT=flow/synth_eco.tcl RUN_LOG_NAME_STEM=5_0_synth_eco \
		SYNTH_ECO_IN=$(abspath $(ECO_RESULTS))/1_2_yosys.v SYNTH_ECO_OUT=$(abspath $(INT_RESULTS))/1_2_synth_eco.v && \
	$(INT_TIMING) swap none FF:func && \
	$(INT_TIMING) judge swap_FF_func.txt SS:func SS:shift TT:func TT:shift && \
	$(PYTHON_EXE) eco/judge_swaps.py $(INT_WORK)/swap_FF_func.txt $(INT_WORK)/judge_*.txt > $(INT_WORK)/swaps.txt && \
	$(INT_TIMING) report swaps.txt FF:func FF:shift TT:func TT:shift && \
	cat $(INT_WORK)/report_*.txt | cut -d' ' -f1 | sort -u > $(INT_WORK)/hold.txt && \
	echo "stage integration: $$(grep -c '^keep' $(INT_WORK)/swaps.txt) swaps kept, $$(wc -l < $(INT_WORK)/hold.txt) hold endpoints for delay buffers" && \
	hints="$(INT_AVOID_FILE) $(INT_EXTRA_FILE) $(INT_KEEP_FILE)"; touch $$hints && \
	for attempt in $$(seq $(INT_ATTEMPTS)); do \
		learned=$$(cat $$hints | sha256sum); suffix=$$([ $$attempt = 1 ] || echo _attempt$$attempt); \
		echo "stage integration: attempt $$attempt, $$(cat $(INT_AVOID_FILE) | wc -l) sites to avoid, $$(cat $(INT_EXTRA_FILE) | wc -l) held nets to route again, $$(cat $(INT_KEEP_FILE) | wc -l) held nets to keep"; \
		rm -f $(INT_RESULTS)/5_route.odb $(INT_RESULTS)/5_5_integration_partial.odb $(INT_RESULTS)/integration_slew.txt; \
		routed=0; \
		if $(INT_RUN) RUN_LOG_NAME_STEM=5_5_integration$$suffix; then routed=1; else \
			for round in $$(seq $(INT_REPAIR_ROUNDS)); do \
				[ -f $(INT_RESULTS)/5_5_integration_partial.odb ] || break; \
				echo "stage integration: repair round $$round"; \
				if $(INT_REPAIR) RUN_LOG_NAME_STEM=5_6_integration_repair$$round$$suffix; then routed=1; break; fi; \
			done; \
		fi; \
		if [ $$routed = 1 ] && $(INT_SLEW); then break; fi; \
		if [ "$$(cat $$hints | sha256sum)" = "$$learned" ]; then \
			echo "stage integration: attempt $$attempt failed and left nothing new for another"; exit 1; fi; \
		[ $$attempt -lt $(INT_ATTEMPTS) ] || { echo "stage integration: $(INT_ATTEMPTS) attempts failed"; exit 1; }; \
	done && \
	cp $(INT_WORK)/slew_SS_func.log $(INT_RESULTS)/integration_slew.log && \
	$(INT_MAKE) do-finish && $(INT_MAKE) do-gds && \
	echo $$stamp > $(INT_RESULTS)/integration.stamp && \
	echo "stage integration: done in $$(( ($$(date +%s) - start) / 60 )) min"

# The configuration's [frozen] except list against the cells and nets that the ECO run recorded
check-frozen-except:
	$(OWN_RUN) eco/frozen_except.py $(INT_RESULTS) --config $(INT_CONFIG)

selftest-frozen-except:
	mkdir -p $(SELFTEST_WORK)
	! $(OWN_RUN) eco/frozen_except.py $(INT_RESULTS) --config $(INT_CONFIG) --without "int_*" \
		> $(SELFTEST_WORK)/frozen_except.log 2>&1
	grep -q "^FAIL  int_\*: changed by the ECO, not under except" $(SELFTEST_WORK)/frozen_except.log
	@echo "frozen_except.py failed with int_* left out of the list, as it must"
