# Checks of the hand-off views and of the derived platform, included by the top Makefile

VIEWS_CHECKS = $(VIEWS_DIR)/checks
# Bad copies stay out of the hand-off folder
VIEWS_SELFTEST = $(SELFTEST_WORK)/views
VIEWS_INPUTS = lookup_valid lookup_data[0] lookup_data[63] context_ready release_valid release_data[23] \
	axi_arready axi_rvalid axi_rdata[0] axi_rdata[227] axi_bvalid ahb_hsel ahb_hwdata[31]
VIEWS_OUTPUTS = lookup_ready context_valid context_data[0] context_data[287] release_ready axi_arvalid \
	axi_araddr[39] axi_rready axi_awvalid axi_wvalid axi_wdata[128] axi_bready ahb_hrdata[0] ahb_hreadyout
# The valid and ready outputs gated with a synchronized reset (as GATED_OUTPUTS in
# scripts/check_timing_model.py)
VIEWS_GATED = lookup_ready release_ready context_valid axi_arvalid axi_rready axi_awvalid axi_wvalid axi_bready \
	ahb_hreadyout
FLAT_SESSION = taskset -c $(VIEWS_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VIEWS_VARIANT) \
	DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(abspath $(VIEWS_CHECKS)) \
	run RUN_SCRIPT=scripts/check_timing_model.tcl CHECK_INPUTS="$(VIEWS_INPUTS)" CHECK_OUTPUTS="$(VIEWS_OUTPUTS)" \
	CHECK_GATED="$(VIEWS_GATED)"

.PHONY: view-checks views-selftest selftest-abstract selftest-timing-model selftest-derived-tech \
	check-abstract check-timing-model check-derived-tech check-gds-layers check-netlist

# The GDS and netlist checks come before the timing-model check, so that its failure leaves none
# of them unrun.
view-checks: check-derived-tech check-abstract check-gds-layers check-netlist check-view-period check-timing-model
	@echo "the views in $(VIEWS_DIR) passed their checks"

check-gds-layers:
	$(OWN_RUN) scripts/check_gds_layers.py $(VIEWS_DIR)/tamarack_sac.gds

# The SDC views carry the grade's core period, written out as numbers: clk_core in functional mode, and
# every crossing's and the reset's bound in both modes
check-view-period:
	$(OWN_RUN) scripts/check_view_period.py --period-ps $(CORE_PERIOD_PS) $(VIEWS_DIR)/tamarack_sac_func.sdc \
		$(VIEWS_DIR)/tamarack_sac_shift.sdc

check-netlist:
	cmp $(VIEWS_DIR)/tamarack_sac.v $(VIEWS_RESULTS)/6_final.v

check-derived-tech:
	$(OWN_RUN) scripts/check_derived_tech.py $(FLOW_PLATFORM)

check-abstract:
	$(OWN_RUN) scripts/check_abstract.py $(VIEWS_DIR)/tamarack_sac.lef --netlist $(VIEWS_DIR)/tamarack_sac.v

# Flat timing at each corner from the same SPEF as the model, then the comparison
check-timing-model:
	mkdir -p $(VIEWS_CHECKS)
	$(FLAT_SESSION) CORNERS=slow CHECK_SPEF=$(VIEWS_SPEF)/SS.spef CHECK_TABLE=$(abspath $(VIEWS_CHECKS))/flat_SS.tsv \
		RUN_LOG_NAME_STEM=flat_SS
	$(FLAT_SESSION) CORNERS=typical CHECK_SPEF=$(VIEWS_SPEF)/TT.spef CHECK_TABLE=$(abspath $(VIEWS_CHECKS))/flat_TT.tsv \
		RUN_LOG_NAME_STEM=flat_TT
	$(FLAT_SESSION) CORNERS=fast CHECK_SPEF=$(VIEWS_SPEF)/FF.spef CHECK_TABLE=$(abspath $(VIEWS_CHECKS))/flat_FF.tsv \
		RUN_LOG_NAME_STEM=flat_FF
	failed=""; for corner in SS TT FF; do \
		$(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_DIR)/tamarack_sac_$$corner.lib \
			--table $(VIEWS_CHECKS)/flat_$$corner.tsv --parasitics-run $(VIEWS_SPEF_RUN) \
			--database $(VIEWS_RESULTS)/6_final.odb --named "$(VIEWS_INPUTS) $(VIEWS_OUTPUTS)" \
			> $(VIEWS_CHECKS)/model_$$corner.log; \
		status=$$?; cat $(VIEWS_CHECKS)/model_$$corner.log; test $$status -eq 0 || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing model check failed at$$failed"; exit 1; fi

# Each check must fail on a bad copy of its input, and on a missing one
views-selftest: selftest-derived-tech selftest-abstract selftest-timing-model selftest-gds selftest-view-period
	@echo "check_derived_tech.py, check_abstract.py, check_timing_model.py, check_gds_layers.py and check_view_period.py failed on their bad inputs, as they must"

selftest-derived-tech:
	mkdir -p $(SELFTEST_WORK)
	! $(OWN_RUN) scripts/check_derived_tech.py $(FLOW_HOME)/platforms/asap7 > $(SELFTEST_WORK)/derived_kit.log 2>&1
	grep -q "^FAIL  lef/asap7_tech_1x_201209.lef: still holds M8" $(SELFTEST_WORK)/derived_kit.log
	grep -q "^FAIL  rcx_patterns.rules: still holds M8" $(SELFTEST_WORK)/derived_kit.log
	! $(OWN_RUN) scripts/check_derived_tech.py $(SELFTEST_WORK)/no_platform > $(SELFTEST_WORK)/derived_missing.log 2>&1
	grep -q "^DERIVED TECHNOLOGY CHECK FAILED" $(SELFTEST_WORK)/derived_missing.log

selftest-abstract:
	mkdir -p $(VIEWS_SELFTEST)
	for fault in order power layer; do \
		$(OWN_RUN) scripts/check_abstract.py $(VIEWS_DIR)/tamarack_sac.lef --netlist $(VIEWS_DIR)/tamarack_sac.v \
			--corrupt $$fault --out $(VIEWS_SELFTEST)/$$fault.lef || exit 1; \
		! $(OWN_RUN) scripts/check_abstract.py $(VIEWS_SELFTEST)/$$fault.lef --netlist $(VIEWS_DIR)/tamarack_sac.v \
			> $(VIEWS_SELFTEST)/abstract_$$fault.log 2>&1 || exit 1; \
	done
	grep -q "^FAIL  pin lookup_valid .* against the cluster's order" $(VIEWS_SELFTEST)/abstract_order.log
	grep -q "^FAIL  no VSS pin on M7 at the north edge" $(VIEWS_SELFTEST)/abstract_power.log
	grep -q "^FAIL  obstruction on M8" $(VIEWS_SELFTEST)/abstract_layer.log
	! $(OWN_RUN) scripts/check_abstract.py $(VIEWS_SELFTEST)/none.lef --netlist $(VIEWS_DIR)/tamarack_sac.v \
		> $(VIEWS_SELFTEST)/abstract_missing.log 2>&1
	grep -q "^ABSTRACT CHECK FAILED" $(VIEWS_SELFTEST)/abstract_missing.log

selftest-timing-model:
	mkdir -p $(VIEWS_SELFTEST)
	$(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_DIR)/tamarack_sac_SS.lib --table none \
		--corrupt "lookup_data[0]" --out $(VIEWS_SELFTEST)/setup_moved.lib
	! $(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_SELFTEST)/setup_moved.lib \
		--table $(VIEWS_CHECKS)/flat_SS.tsv --named "$(VIEWS_INPUTS)" > $(VIEWS_SELFTEST)/model_moved.log 2>&1
	grep -q "^FAIL  lookup_data\[0\] setup rise" $(VIEWS_SELFTEST)/model_moved.log
	$(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_DIR)/tamarack_sac_FF.lib --table none \
		--corrupt axi_rready --out $(VIEWS_SELFTEST)/output_moved.lib
	! $(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_SELFTEST)/output_moved.lib \
		--table $(VIEWS_CHECKS)/flat_FF.tsv --named "$(VIEWS_OUTPUTS)" > $(VIEWS_SELFTEST)/model_output.log 2>&1
	grep -q "^FAIL  axi_rready late rise: .* over 5.0 ps" $(VIEWS_SELFTEST)/model_output.log
	$(OWN_RUN) scripts/check_timing_model.py --lib none --table $(VIEWS_CHECKS)/flat_SS.tsv --corrupt-leg \
		--out $(VIEWS_SELFTEST)/flat_legs_moved.tsv
	! $(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_DIR)/tamarack_sac_SS.lib \
		--table $(VIEWS_SELFTEST)/flat_legs_moved.tsv --named "$(VIEWS_INPUTS) $(VIEWS_OUTPUTS)" \
		> $(VIEWS_SELFTEST)/model_legs_moved.log 2>&1
	grep -q "^FAIL  .*: the reset leg leads by more than 20 ps" $(VIEWS_SELFTEST)/model_legs_moved.log
	grep -v "^early" $(VIEWS_CHECKS)/flat_SS.tsv > $(VIEWS_SELFTEST)/flat_no_early.tsv
	cp $(VIEWS_CHECKS)/flat_SS.tsv.latency $(VIEWS_SELFTEST)/flat_no_early.tsv.latency
	! $(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_DIR)/tamarack_sac_SS.lib \
		--table $(VIEWS_SELFTEST)/flat_no_early.tsv > $(VIEWS_SELFTEST)/model_no_early.log 2>&1
	grep -q "^FAIL  no other output has both a latest and an earliest clock to output" $(VIEWS_SELFTEST)/model_no_early.log
	grep -v "^leg" $(VIEWS_CHECKS)/flat_FF.tsv > $(VIEWS_SELFTEST)/flat_no_legs.tsv
	cp $(VIEWS_CHECKS)/flat_FF.tsv.latency $(VIEWS_SELFTEST)/flat_no_legs.tsv.latency
	! $(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_DIR)/tamarack_sac_FF.lib \
		--table $(VIEWS_SELFTEST)/flat_no_legs.tsv > $(VIEWS_SELFTEST)/model_no_legs.log 2>&1
	grep -q "^FAIL  axi_bready rise: no leg rows in the flat run" $(VIEWS_SELFTEST)/model_no_legs.log
	! $(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_DIR)/tamarack_sac_FF.lib \
		--table $(VIEWS_CHECKS)/flat_SS.tsv > $(VIEWS_SELFTEST)/model_corner.log 2>&1
	grep -q "^TIMING MODEL CHECK FAILED" $(VIEWS_SELFTEST)/model_corner.log
	! $(OWN_RUN) scripts/check_timing_model.py --lib $(VIEWS_SELFTEST)/none.lib \
		--table $(VIEWS_CHECKS)/flat_SS.tsv > $(VIEWS_SELFTEST)/model_missing.log 2>&1
	grep -q "^TIMING MODEL CHECK FAILED" $(VIEWS_SELFTEST)/model_missing.log

# Release 2.0's abstract against a released one (release 1.5's, RELEASED_LEF): outline and every signal
# pin alike, supply pins reported. Release 1.5's views are not built in release 2.0's clone, so this runs
# on request; its self-test moves one signal pin of the released abstract by one M5 track.
RELEASED_LEF ?= build/views-release-1.5/tamarack_sac.lef

.PHONY: compare-abstract selftest-compare-abstract selftest-view-period

compare-abstract:
	$(OWN_RUN) scripts/compare_abstract.py --lef $(VIEWS_DIR)/tamarack_sac.lef --released $(RELEASED_LEF)

selftest-compare-abstract:
	mkdir -p $(VIEWS_SELFTEST)
	$(PYTHON_EXE) -c "import re, sys; text = open(sys.argv[1]).read(); \
		start = text.index('PIN lookup_valid'); match = re.compile(r'RECT\s+([\d.]+)').search(text, start); \
		moved = f'RECT  {float(match.group(1)) + 0.048:.3f}'; \
		open(sys.argv[2], 'w').write(text[:match.start()] + moved + text[match.end():])" \
		$(RELEASED_LEF) $(VIEWS_SELFTEST)/pin_moved.lef
	! $(OWN_RUN) scripts/compare_abstract.py --lef $(VIEWS_SELFTEST)/pin_moved.lef --released $(RELEASED_LEF) \
		> $(VIEWS_SELFTEST)/compare_abstract.log 2>&1
	grep -q "^FAIL  lookup_valid: " $(VIEWS_SELFTEST)/compare_abstract.log
	@echo "compare_abstract.py failed with one signal pin moved by a track, as it must"

# The SDC views read at the other grade's period must fail
selftest-view-period:
	mkdir -p $(VIEWS_SELFTEST)
	! $(OWN_RUN) scripts/check_view_period.py --period-ps $(if $(filter 1000,$(CORE_PERIOD_PS)),1111,1000) \
		$(VIEWS_DIR)/tamarack_sac_func.sdc $(VIEWS_DIR)/tamarack_sac_shift.sdc > $(VIEWS_SELFTEST)/view_period.log 2>&1
	grep -q "^FAIL  tamarack_sac_func.sdc: clk_core at " $(VIEWS_SELFTEST)/view_period.log
	@echo "check_view_period.py failed at the other grade's period, as it must"
