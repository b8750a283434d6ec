# Spare cells (release 1.4) on the routed database of the integration ECO (release 1.3), included by
# the top Makefile
#
# flow/spare_cells.tcl places the spare groups where eco/spare_plan.py puts them, ties their inputs
# and routes only their tie nets, with every other wire held as drawn. The finishing stage then
# runs again. Release 1.3's results stay as they are.

SPARE_VARIANT ?= $(FLOW_VARIANT)-spare
SPARE_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(SPARE_VARIANT)
SPARE_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(SPARE_VARIANT) ,$(FLOW_MAKE))
SPARE_CONFIG = signoff/tamarack_sac_spare.toml
SPARE_WORK = build/eco/spare
SPARE_INPUTS = flow/spare_cells.tcl eco/spare_plan.py eco/spare_mix.txt flow/integration_procs.tcl flow/connect_supplies.tcl
# Largest Manhattan distance from a standard cell's centre to every cell of its nearest group
SPARE_BOUND_UM ?= 25
# Manhattan radius of the lattice on which the groups start, the bound less a group's spread
SPARE_LATTICE_UM ?= 20
# Farthest that a group's cell lies from the group's target
SPARE_REACH_UM ?= 6
# Farthest that a group's flop lies from the group's target, since clear sites for it are rarer
SPARE_FIRST_REACH_UM ?= 25
# Free sites between a spare cell and placed cells, wires and other spare cells (the integration ECO's
# rule for new cells)
SPARE_SITE_GAP ?= 2
SPARE_ROUTE_ITERATIONS ?= 10
SPARE_SETTINGS = $(SPARE_BOUND_UM) $(SPARE_LATTICE_UM) $(SPARE_REACH_UM) $(SPARE_FIRST_REACH_UM) $(SPARE_SITE_GAP) $(SPARE_ROUTE_ITERATIONS)
SPARE_COPIED = 1_2_yosys.v 1_2_synth_eco.v 1_synth.sdc 2_floorplan.odb scan_chains.txt

.PHONY: spare

# Redone only when the content of its inputs, its settings or release 1.3's stamp changed
spare: integration
	@stamp=$$( (cat $(INT_RESULTS)/integration.stamp $(SPARE_INPUTS); echo $(SPARE_SETTINGS)) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(SPARE_RESULTS)/spare.stamp 2>/dev/null)" = "$$stamp" ] && [ -f $(SPARE_RESULTS)/6_final.gds ]; then \
		echo "stage spare: unchanged, kept"; exit 0; \
	fi; \
	echo "stage spare: running"; start=$$(date +%s); \
	rm -rf $(SPARE_RESULTS) $(SPARE_WORK) && mkdir -p $(SPARE_RESULTS) $(SPARE_WORK) && \
	for file in $(SPARE_COPIED); do cp $(INT_RESULTS)/$$file $(SPARE_RESULTS)/ || exit 1; done && \
	$(SPARE_MAKE) run RUN_SCRIPT=flow/spare_cells.tcl RUN_LOG_NAME_STEM=5_5_spare \
		SPARE_START_DB=$(abspath $(INT_RESULTS))/6_final.odb SPARE_WORK=$(abspath $(SPARE_WORK)) \
		SPARE_MIX=$(abspath eco/spare_mix.txt) SPARE_PYTHON=$(PYTHON_EXE) SPARE_PLANNER=$(abspath eco/spare_plan.py) SPARE_BOUND_UM=$(SPARE_BOUND_UM) \
		SPARE_LATTICE_UM=$(SPARE_LATTICE_UM) SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_FIRST_REACH_UM=$(SPARE_FIRST_REACH_UM) SPARE_SITE_GAP=$(SPARE_SITE_GAP) \
		INT_ROUTE_ITERATIONS=$(SPARE_ROUTE_ITERATIONS) && \
	cp $(SPARE_WORK)/plan.txt $(SPARE_RESULTS)/spare_plan.txt && \
	$(SPARE_MAKE) do-finish && $(SPARE_MAKE) do-gds && \
	echo $$stamp > $(SPARE_RESULTS)/spare.stamp && \
	echo "stage spare: done in $$(( ($$(date +%s) - start) / 60 )) min"

# The spare set in release 1.4's routed DEF (scripts/check_spares.py), and its self-test on five bad
# copies (scripts/spare_corrupt.py): an input left floating, an output joined to a net of the
# design, the flop's clock on a clock net, the flop in the chain list, and a group removed. The
# self-test also holds the size check to a plan whose spare set is one cell short.
SPARE_LEFS = $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(foreach name,$(shell sed -n 's/^MACRO_NAMES = //p' flow/config.mk),$(FLOW_PLATFORM)/lef/$(name).lef)
SPARE_HALO_UM = $(shell sed -n 's/^export MACRO_PLACE_HALO = \([0-9.]*\).*/\1/p' flow/config.mk)
SPARE_CHECK = $(OWN_RUN) scripts/check_spares.py --mix eco/spare_mix.txt --lef $(SPARE_LEFS) \
	--bound-um $(SPARE_BOUND_UM) --halo-um $(SPARE_HALO_UM)
SPARE_SELFTEST = $(SELFTEST_WORK)/spares

.PHONY: check-spares selftest-spares check-frozen-except-spare selftest-frozen-except-spare

check-spares:
	$(SPARE_CHECK) --def $(SPARE_RESULTS)/6_final.def --chains $(SPARE_RESULTS)/scan_chains.txt

selftest-spares:
	rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	$(OWN_RUN) scripts/spare_corrupt.py $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/scan_chains.txt $(SPARE_SELFTEST)
	! $(SPARE_CHECK) --def $(SPARE_SELFTEST)/floating.def --chains $(SPARE_RESULTS)/scan_chains.txt \
		> $(SPARE_SELFTEST)/floating.log 2>&1
	grep -q "^FAIL  spare_0_inv_0/A: input left floating" $(SPARE_SELFTEST)/floating.log
	! $(SPARE_CHECK) --def $(SPARE_SELFTEST)/output.def --chains $(SPARE_RESULTS)/scan_chains.txt \
		> $(SPARE_SELFTEST)/output.log 2>&1
	grep -q "^FAIL  spare_0_inv_0/Y: output on .*, not open" $(SPARE_SELFTEST)/output.log
	! $(SPARE_CHECK) --def $(SPARE_SELFTEST)/clock.def --chains $(SPARE_RESULTS)/scan_chains.txt \
		> $(SPARE_SELFTEST)/clock.log 2>&1
	grep -q "^FAIL  spare_0_sdff_0/CLK: input on clknet_.*, not on the group's tie-low net" $(SPARE_SELFTEST)/clock.log
	! $(SPARE_CHECK) --def $(SPARE_RESULTS)/6_final.def --chains $(SPARE_SELFTEST)/chain.txt \
		> $(SPARE_SELFTEST)/chain.log 2>&1
	grep -q "^FAIL  spare_0_sdff_0: a spare flop in the scan chain list" $(SPARE_SELFTEST)/chain.log
	! $(SPARE_CHECK) --def $(SPARE_SELFTEST)/group.def --chains $(SPARE_RESULTS)/scan_chains.txt \
		> $(SPARE_SELFTEST)/group.log 2>&1
	grep -q "^FAIL  [0-9]* standard cells over $(SPARE_BOUND_UM) um from a whole group" $(SPARE_SELFTEST)/group.log
	rm -f $(SPARE_SELFTEST)/*.def
	sed -E 's/(planned spare set is )[0-9,]+ /\1675 /' $(PLAN_DOCUMENT) > $(SPARE_SELFTEST)/plan_675.rst
	grep -q "planned spare set is 675 cells" $(SPARE_SELFTEST)/plan_675.rst
	! $(OWN_RUN) scripts/check_floorplan.py --results $(SPARE_RESULTS) --placed $(FINAL_DATABASE) \
		--plan $(SPARE_SELFTEST)/plan_675.rst --spare-section "$(SPARE_PLAN_SECTION)" --size-only > $(SPARE_SELFTEST)/size_675.log 2>&1
	grep -q "^FAIL  size/spare_cells: " $(SPARE_SELFTEST)/size_675.log
	@echo "check_spares.py failed on each of the five bad inputs, and the size check on a spare count one short, as they must"

# The configuration's [frozen] except list against the cells and nets that the spare stage recorded
check-frozen-except-spare:
	$(OWN_RUN) eco/frozen_except.py $(SPARE_RESULTS) --record spare --config $(SPARE_CONFIG)

selftest-frozen-except-spare:
	mkdir -p $(SELFTEST_WORK)
	! $(OWN_RUN) eco/frozen_except.py $(SPARE_RESULTS) --record spare --config $(SPARE_CONFIG) --without "spare_*" \
		> $(SELFTEST_WORK)/frozen_except_spare.log 2>&1
	grep -q "^FAIL  spare_\*: changed by the ECO, not under except" $(SELFTEST_WORK)/frozen_except_spare.log
	@echo "frozen_except.py failed with spare_* left out of the list, as it must"

# Leakage at TT of the spare set and of the whole block (scripts/spare_leakage.tcl), a figure for the
# records and no check
SPARE_LEAK_LIBS = $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_*.lib*))) \
	$(foreach name,$(shell sed -n 's/^MACRO_NAMES = //p' flow/config.mk),$(abspath build/macro_liberty/$(name).lib))

.PHONY: spare-leakage

spare-leakage: macro-liberty
	mkdir -p $(OWN_CHECKS_WORK)
	LEAK_LIBS="$(SPARE_LEAK_LIBS)" LEAK_NETLIST=$(SPARE_RESULTS)/6_final.v LEAK_SDC=constraints/func.sdc \
		LEAK_OUT=$(OWN_CHECKS_WORK)/spare_leakage.txt taskset -c $(OWN_CHECKS_CPU) sta -no_init -exit \
		scripts/spare_leakage.tcl > $(OWN_CHECKS_WORK)/spare_leakage.log 2>&1 || { tail -5 $(OWN_CHECKS_WORK)/spare_leakage.log; exit 1; }
	tail -1 $(OWN_CHECKS_WORK)/spare_leakage.log
