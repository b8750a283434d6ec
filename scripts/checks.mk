# Own sign-off checks of Tamarack-SAC, included by the top Makefile after flow/flow.mk

OWN_CHECKS_WORK ?= build/own-checks
OWN_CHECKS_CPU ?= 3
OWN_RUN = taskset -c $(OWN_CHECKS_CPU) $(PYTHON_EXE)

FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_DATABASE ?= 6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
PLAN_DOCUMENT ?= doc/plan.rst
# The plan's section that gives the planned spare set
SPARE_PLAN_SECTION ?= Spare cells

.PHONY: scan-flush xcheck gds-layers size own-checks own-checks-selftest selftest-scan-flush selftest-xcheck selftest-gds \
	selftest-size reset-offset-build reset-offset reset-offset-run selftest-reset-offset inject-mutants \
	selftest-inject-mutants

scan-flush:
	$(OWN_RUN) scripts/scan_flush.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(OWN_CHECKS_WORK)/scan_flush

xcheck:
	$(OWN_RUN) scripts/xcheck.py --design $(DESIGN_JSON) --work $(OWN_CHECKS_WORK)/xcheck

gds-layers:
	$(OWN_RUN) scripts/check_gds_layers.py $(FINAL_GDS)

size:
	$(OWN_RUN) scripts/check_floorplan.py --results $(FLOW_RESULTS) --placed $(FINAL_DATABASE) \
		--plan $(PLAN_DOCUMENT) --spare-section "$(SPARE_PLAN_SECTION)" --size-only

# On the final database the floorplan check judges again what routing and the repairs can change,
# such as the SLVT share, cells in macro halos and the chain stitching. Its stitching check passes
# through buffers and inverters alike, so the inversion of each link is left to the scan flush.
own-checks: scan-flush xcheck gds-layers
	$(OWN_RUN) scripts/check_floorplan.py --results $(FLOW_RESULTS) --placed $(FINAL_DATABASE) --plan $(PLAN_DOCUMENT) \
		--spare-section "$(SPARE_PLAN_SECTION)"

# Each check must fail on a bad copy of its input
SELFTEST_WORK = $(OWN_CHECKS_WORK)/selftest

own-checks-selftest: selftest-scan-flush selftest-xcheck selftest-gds selftest-size
	@echo "scan_flush.py, xcheck.py, check_gds_layers.py and the size check failed on their bad inputs, as they must"

selftest-scan-flush:
	mkdir -p $(SELFTEST_WORK)
	$(OWN_RUN) scripts/scan_flush_corrupt.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(SELFTEST_WORK)/swapped.v --chain 3 --mode swap
	! $(OWN_RUN) scripts/scan_flush.py --netlist $(SELFTEST_WORK)/swapped.v --chains $(SCAN_CHAINS) \
		--work $(SELFTEST_WORK)/flush_swapped > $(SELFTEST_WORK)/scan_flush_swapped.log 2>&1
	grep -q "^FAIL  chain 3 " $(SELFTEST_WORK)/scan_flush_swapped.log
	grep -q "^SCAN FLUSH FAILED: 1 of 16 chains" $(SELFTEST_WORK)/scan_flush_swapped.log

	$(OWN_RUN) scripts/scan_flush_corrupt.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(SELFTEST_WORK)/moved.v --chain 15 --mode move
	! $(OWN_RUN) scripts/scan_flush.py --netlist $(SELFTEST_WORK)/moved.v --chains $(SCAN_CHAINS) \
		--work $(SELFTEST_WORK)/flush_moved > $(SELFTEST_WORK)/scan_flush_moved.log 2>&1
	grep -q "^FAIL  chain 15 " $(SELFTEST_WORK)/scan_flush_moved.log
	grep -q "^SCAN FLUSH FAILED: 1 of 16 chains" $(SELFTEST_WORK)/scan_flush_moved.log

# The context valid register's file as the design names it (rtl/, or build/eco/rtl/ for the
# integration ECO's patched copy)
selftest-xcheck:
	mkdir -p $(SELFTEST_WORK)
	file=$$($(PYTHON_EXE) flow/design_json.py $(DESIGN_JSON) files | tr ' ' '\n' | grep '/sac_context_out\.sv$$'); \
	test -n "$$file" && ! $(OWN_RUN) scripts/xcheck.py --design $(DESIGN_JSON) --work $(SELFTEST_WORK)/xcheck \
		--without-reset $$file:ctx_valid_q > $(SELFTEST_WORK)/xcheck.log 2>&1
	grep -q "^XCHECK FAIL: context_valid X or Z" $(SELFTEST_WORK)/xcheck.log

selftest-gds:
	mkdir -p $(SELFTEST_WORK)
	$(OWN_RUN) scripts/check_gds_layers.py $(SELFTEST_WORK)/layer80.gds --write-sample
	! $(OWN_RUN) scripts/check_gds_layers.py $(SELFTEST_WORK)/layer80.gds > $(SELFTEST_WORK)/gds_layers.log 2>&1
	grep -q "^FAIL  M8 80/" $(SELFTEST_WORK)/gds_layers.log
	grep -q "^PASS  M7 70/" $(SELFTEST_WORK)/gds_layers.log

# The requirements' estimate of 50,000 as the planned size, and a plan without the figure
selftest-size:
	mkdir -p $(SELFTEST_WORK)
	sed -E 's/(planned size is )[0-9,]+ /\150,000 /' $(PLAN_DOCUMENT) > $(SELFTEST_WORK)/plan_50000.rst
	grep -q "planned size is 50,000 placed instances" $(SELFTEST_WORK)/plan_50000.rst
	! $(OWN_RUN) scripts/check_floorplan.py --results $(FLOW_RESULTS) --placed $(FINAL_DATABASE) \
		--plan $(SELFTEST_WORK)/plan_50000.rst --size-only > $(SELFTEST_WORK)/size_50000.log 2>&1
	grep -q "^FAIL  size/placed_instances: " $(SELFTEST_WORK)/size_50000.log

	sed '/planned size is [0-9]/d' $(PLAN_DOCUMENT) > $(SELFTEST_WORK)/plan_unsized.rst
	! $(OWN_RUN) scripts/check_floorplan.py --results $(FLOW_RESULTS) --placed $(FINAL_DATABASE) \
		--plan $(SELFTEST_WORK)/plan_unsized.rst --size-only > $(SELFTEST_WORK)/size_unsized.log 2>&1
	grep -q "^FAIL  CheckFailed: the section Size .* 0 times" $(SELFTEST_WORK)/size_unsized.log

# Output gate resets of the patched RTL (eco/output_resets.patch on a copy of rtl/ in build/eco), each released one
# clk_core edge before and one after the core's synchronized reset, against an instance left alone. Every top-level
# output must match in every cycle. The self-test releases the axi_bready synchronizer two edges late, which must show.
RESET_OFFSET_RTL ?= build/eco
RESET_OFFSET_PERIOD_NS ?= 1.111
RESET_OFFSET_WORK ?= build/reset-offset
RESET_OFFSET_CPUS ?= $(OWN_CHECKS_CPU)
RESET_OFFSET_THREADS ?= 1
RESET_OFFSET_FLAGS ?=
RESET_OFFSET_LOG ?= $(RESET_OFFSET_WORK)/run.log
# The bench's top and the block version in its ID register: release 2.0 runs the bench under
# tb/reset_offset_version_tb.sv with version 2 (flow/ghz.mk)
RESET_OFFSET_TOP ?= reset_offset_tb
RESET_OFFSET_BENCH ?= tb/reset_offset_tb.sv
RESET_OFFSET_VERSION ?= 1
RESET_OFFSET_SIM = $(RESET_OFFSET_WORK)/obj/V$(RESET_OFFSET_TOP)

reset-offset-build: integration-rtl
	rm -rf $(RESET_OFFSET_WORK)/obj && mkdir -p $(RESET_OFFSET_WORK)
	taskset -c $(RESET_OFFSET_CPUS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-Itb -j $(RESET_OFFSET_THREADS) --Mdir $(RESET_OFFSET_WORK)/obj --top-module $(RESET_OFFSET_TOP) $(RESET_OFFSET_BENCH) \
		$$($(PYTHON_EXE) flow/design_json.py $(RESET_OFFSET_RTL)/design.json files) macros/*.sv \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(RESET_OFFSET_WORK)/build.log 2>&1 \
		|| { tail -20 $(RESET_OFFSET_WORK)/build.log; exit 1; }

reset-offset-run:
	mkdir -p $(dir $(RESET_OFFSET_LOG))
	taskset -c $(RESET_OFFSET_CPUS) $(RESET_OFFSET_SIM) +period_ns=$(RESET_OFFSET_PERIOD_NS) +version=$(RESET_OFFSET_VERSION) $(RESET_OFFSET_FLAGS) > $(RESET_OFFSET_LOG) 2>&1 \
		|| { tail -20 $(RESET_OFFSET_LOG); exit 1; }
	grep -E "FAIL|self-test|releases, |^RESET OFFSET" $(RESET_OFFSET_LOG) | head -30
	grep -q "^RESET OFFSET PASS" $(RESET_OFFSET_LOG) && ! grep -q "FAIL" $(RESET_OFFSET_LOG)

reset-offset: reset-offset-build
	$(MAKE) --no-print-directory reset-offset-run

selftest-reset-offset: reset-offset-build
	mkdir -p $(SELFTEST_WORK)
	! $(MAKE) --no-print-directory reset-offset-run RESET_OFFSET_FLAGS="+late_copy=7 +late_edges=2" \
		RESET_OFFSET_LOG=$(SELFTEST_WORK)/reset_offset.log
	grep -q "^BENCH FAIL .* late run: axi_bready is 0, unforced 1" $(SELFTEST_WORK)/reset_offset.log
	@echo "the reset offset run failed with the axi_bready synchronizer released two edges late, as it must"

# Mutants of the refused ERR_INJECT write of release 1.5 (inject_refused in build/eco15/rtl/sac_ahb_regs.sv), each
# built with Verilator and run with +test=inject_double +version=2, which must catch every one while the unmutated
# design passes. A build is kept while its inputs are unchanged. The self-test runs workload instead, which writes
# no ERR_INJECT, so every mutant survives and the check must fail.
INJECT_MUTANTS_WORK ?= build/inject-mutants
INJECT_MUTANTS_CPUS ?= $(FLOW_CPUS)
INJECT_MUTANTS_THREADS ?= 4
INJECT_MUTANTS = taskset -c $(INJECT_MUTANTS_CPUS) $(PYTHON_EXE) scripts/inject_mutants.py --design $(FIX_DESIGN_JSON) \
	--work $(INJECT_MUTANTS_WORK) --threads $(INJECT_MUTANTS_THREADS) --flow-home $(FLOW_HOME)

inject-mutants: fix-rtl
	$(INJECT_MUTANTS)

selftest-inject-mutants: fix-rtl
	mkdir -p $(SELFTEST_WORK)
	! $(INJECT_MUTANTS) --run "+test=workload +version=2" > $(SELFTEST_WORK)/inject_mutants.log 2>&1
	grep -q "^PASS     original " $(SELFTEST_WORK)/inject_mutants.log
	grep -q "^INJECT MUTANTS FAIL: 0 of 5 mutants caught" $(SELFTEST_WORK)/inject_mutants.log
	@echo "inject_mutants.py failed with every mutant surviving the workload run, as it must"
