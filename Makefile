# Tamarack-SAC build, test and sign-off

SHELL := /bin/bash
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG = signoff/tamarack_sac.toml
SIGNOFF_CORES ?= 4
# Extra options of the whole sign-off run, such as --record
SIGNOFF_FLAGS ?=

.PHONY: help lint macro-liberty bench mutants coverage function early check check-selftest check-floorplan-selftest \
	signoff signoff-release-1.5 signoff-release-1.4 signoff-release-1.3 signoff-release-1.0

help:
	@echo "make lint | bench | mutants | coverage | model | synth | floorplan | place | cts | grt | route | eco | final |"
	@echo "     integration | spare | fix | views | check | signoff | signoff-release-1.5 | signoff-release-1.4 |"
	@echo "     signoff-release-1.3 | signoff-release-1.0 | ghz-GOAL (any goal for release 2.0, the 1 GHz grade)"

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk
include eco/spare.mk
include eco/fix.mk
include scripts/fix_checks.mk
include flow/ghz.mk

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

# Continuous integration, on release 2.0's variant: design, bench, coverage and mutants, release 1.5's mutants of the refused
# ERR_INJECT write (make inject-mutants, in the function part), the four-state run, the flow through global
# placement with its checks, the early sign-off run, and the self-tests of the quick own checks. The parts
# run side by side on the CPUs of FLOW_CPUS, with FLOW_THREADS threads (two or more) in use together:
#   synthesis to IO placement (1 thread)           | function checks (the other threads)
#   global placement (all threads), once both parts have ended
#   flow-ci checks, floorplan self-test and quick  | early sign-off run (the other threads), whose six
#   own checks (a quarter of the threads)          | timing sessions run at once
# Each part writes its own log in build/check, and no part starts once one has failed. The GDS self-test
# among the quick checks reads the flow's platform copy, so the quick checks run after the flow has made it.
CHECK_WORK = build/check
# The grade that the parts build and judge: release 2.0's variant
CHECK_GRADE ?= ghz
CHECK_PARTS = synth-to-io function place flow-ci early check-floorplan-selftest quick-checks
CHECK_QUICK_GOALS = xcheck selftest-xcheck selftest-gds selftest-derived-tech selftest-inject-mutants

# CPU numbers of FLOW_CPUS, such as 7-14 or 0,2-5, and their split
comma := ,
space := $(subst x,,x x)
cpu_list = $(subst $(space),$(comma),$(strip $(1)))
at_least_one = $(shell value=$$(( $(1) )); echo $$(( value > 0 ? value : 1 )))
CHECK_CPUS = $(shell for range in $(subst $(comma),$(space),$(FLOW_CPUS)); do set -- $$(echo $$range | tr - ' '); seq $$1 $${2:-$$1}; done)
CHECK_CPUS_FRONT = $(firstword $(CHECK_CPUS))
CHECK_CPUS_FUNCTION = $(or $(wordlist 2,$(words $(CHECK_CPUS)),$(CHECK_CPUS)),$(CHECK_CPUS))
CHECK_CPUS_FLOW_CI = $(wordlist 1,$(call at_least_one,$(words $(CHECK_CPUS)) / 4),$(CHECK_CPUS))
CHECK_CPUS_EARLY = $(or $(filter-out $(CHECK_CPUS_FLOW_CI),$(CHECK_CPUS)),$(CHECK_CPUS))
CHECK_THREADS_FUNCTION = $(call at_least_one,$(FLOW_THREADS) - 1)
CHECK_THREADS_FLOW_CI = $(call at_least_one,$(FLOW_THREADS) / 4)
CHECK_THREADS_EARLY = $(call at_least_one,$(FLOW_THREADS) - $(CHECK_THREADS_FLOW_CI))

# One part: $(1) its name, $(2) its CPUs, $(3) the goals and settings of its make. The part's make gets
# -j1, so that the flow's make does not take jobs from the make that runs the parts.
define check_part
@cpus=$(call cpu_list,$(2)); start=$$(date +%s); offset=$$(cat $(CHECK_WORK)/start); \
command="taskset -c $$cpus $(MAKE) --no-print-directory -j1 $(strip $(3)) GRADE=$(CHECK_GRADE)"; \
echo "$$command" > $(CHECK_WORK)/$(1).log; \
$$command >> $(CHECK_WORK)/$(1).log 2>&1; status=$$?; end=$$(date +%s); \
echo "$$status $$((start - offset)) $$((end - offset))" > $(CHECK_WORK)/$(1).status; \
if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
printf "%s  %-26s %4d s, from %4d to %4d s, CPUs %s\n" $$verdict $(1) $$((end - start)) \
	$$((start - offset)) $$((end - offset)) $$cpus; \
exit $$status
endef

.PHONY: flow-ci-front flow-ci-place $(addprefix check-part-,$(CHECK_PARTS))

# Synthesis, floorplan and IO placement run on one thread, so global placement is a part of its own.
flow-ci-front: flow-platform
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_2_place_iop.odb

flow-ci-place: flow-platform
	$(FLOW_MAKE) $(FLOW_RESULTS)/$(FLOW_CI_DATABASE)

check-part-synth-to-io:
	$(call check_part,synth-to-io,$(CHECK_CPUS_FRONT),flow-ci-front FLOW_CPUS=$(CHECK_CPUS_FRONT) FLOW_THREADS=1)

check-part-function:
	$(call check_part,function,$(CHECK_CPUS_FUNCTION),function inject-mutants SIGNOFF_CORES=$(CHECK_THREADS_FUNCTION) \
		INJECT_MUTANTS_CPUS=$(call cpu_list,$(CHECK_CPUS_FUNCTION)) INJECT_MUTANTS_THREADS=$(CHECK_THREADS_FUNCTION))

check-part-place: check-part-synth-to-io check-part-function
	$(call check_part,place,$(CHECK_CPUS),flow-ci-place)

check-part-flow-ci: check-part-place
	$(call check_part,flow-ci,$(CHECK_CPUS_FLOW_CI),flow-ci FLOW_CPUS=$(call cpu_list,$(CHECK_CPUS_FLOW_CI)) \
		FLOW_THREADS=$(CHECK_THREADS_FLOW_CI))

check-part-check-floorplan-selftest: check-part-flow-ci
	$(call check_part,check-floorplan-selftest,$(CHECK_CPUS_FLOW_CI),check-floorplan-selftest)

check-part-quick-checks: check-part-check-floorplan-selftest
	$(call check_part,quick-checks,$(CHECK_CPUS_FLOW_CI),$(CHECK_QUICK_GOALS) OWN_CHECKS_CPU=$(CHECK_CPUS_FRONT) \
		INJECT_MUTANTS_CPUS=$(call cpu_list,$(CHECK_CPUS_FLOW_CI)) INJECT_MUTANTS_THREADS=$(CHECK_THREADS_FLOW_CI))

check-part-early: check-part-place
	$(call check_part,early,$(CHECK_CPUS_EARLY),early SIGNOFF_CORES=$(CHECK_THREADS_EARLY))

# A part that never started after a failure counts as skipped.
check:
	@rm -rf $(CHECK_WORK) && mkdir -p $(CHECK_WORK) && date +%s > $(CHECK_WORK)/start
	@echo "make check: $(words $(CHECK_PARTS)) parts of the grade $(CHECK_GRADE) on CPUs $(FLOW_CPUS) with $(FLOW_THREADS) threads, logs in $(CHECK_WORK)"
	@$(MAKE) --no-print-directory ghz-rtl > $(CHECK_WORK)/ghz-rtl.log 2>&1 || { tail -n 20 $(CHECK_WORK)/ghz-rtl.log; exit 1; }
	@$(MAKE) --no-print-directory -j $(words $(CHECK_PARTS)) $(addprefix check-part-,$(CHECK_PARTS)); \
	status=$$?; passed=0; failed=0; skipped=0; \
	for part in $(CHECK_PARTS); do \
		if [ ! -f $(CHECK_WORK)/$$part.status ]; then \
			skipped=$$((skipped + 1)); echo "SKIP  $$part, not started after a failure"; \
		elif [ "$$(cut -d ' ' -f 1 $(CHECK_WORK)/$$part.status)" = 0 ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$part, the end of $(CHECK_WORK)/$$part.log:"; \
			tail -n 40 $(CHECK_WORK)/$$part.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "make check took $$(( $$(date +%s) - $$(cat $(CHECK_WORK)/start) )) s"; \
	echo "check: $$passed passed, $$failed failed, $$skipped skipped"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$skipped -eq 0 ]

# make check must fail when one of its parts fails, here the function checks on a missing configuration
check-selftest:
	mkdir -p build/selftest
	! $(MAKE) --no-print-directory check CHECK_WORK=build/selftest/check SIGNOFF_CONFIG=build/selftest/missing.toml \
		> build/selftest/check.log 2>&1
	grep -q "^FAIL  function " build/selftest/check.log
	grep -q "^check: [0-9]* passed, 1 failed, [0-9]* skipped" build/selftest/check.log
	@echo "make check failed with one failing part, as it must"

# Full sign-off from a clean checkout: release 2.0, the 1 GHz grade, from synthesis to GDS with its
# spare set and timing ECO, the whole sign-off run, then the project's own checks of what the
# sign-off command does not measure
GHZ_SIGNOFF = build/signoff/ghz
GHZ_OWN_SETTINGS = GRADE=ghz FLOW_VARIANT=$(GHZ_VARIANT)-eco

signoff: ghz-eco macro-liberty
	signoff run $(GHZ_CONFIG) --out $(GHZ_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	verdict=$$?; $(MAKE) --no-print-directory own-checks own-checks-selftest check-spares selftest-spares \
		ghz-stamps selftest-ghz-stamps $(GHZ_OWN_SETTINGS) && \
	$(MAKE) --no-print-directory reset-offset selftest-reset-offset $(GHZ_OWN_SETTINGS) && exit $$verdict

# Release 1.5's own whole sign-off run and own checks: release 1.0 to GDS with its timing ECO, the
# integration ECO (release 1.3) on its routed database, the spare cells (release 1.4) on that and the
# metal-only fix (release 1.5) on release 1.4
signoff-release-1.5: fix macro-liberty
	signoff run $(FIX_CONFIG) -D variant=$(FIX_VARIANT) -D released=$(SPARE_VARIANT) --out $(FIX_SIGNOFF) \
		-j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	verdict=$$?; $(MAKE) own-checks own-checks-selftest check-spares-fix selftest-spares-fix check-gds-diff \
		selftest-gds-diff check-frozen-except-fix selftest-frozen-except-fix fix-paths \
		FLOW_VARIANT=$(FIX_VARIANT) FIX_VARIANT=$(FIX_VARIANT) SPARE_VARIANT=$(SPARE_VARIANT) \
		DESIGN_JSON=$(FIX_DESIGN_JSON) && \
	$(MAKE) reset-offset selftest-reset-offset && exit $$verdict

# Release 1.4's own whole sign-off run and own checks (the spare cells)
signoff-release-1.4: spare macro-liberty
	signoff run $(SPARE_CONFIG) -D variant=$(SPARE_VARIANT) -D released=$(INT_VARIANT) --out build/signoff/spare \
		-j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	verdict=$$?; $(MAKE) own-checks own-checks-selftest check-spares selftest-spares spare-leakage check-frozen-except-spare \
		selftest-frozen-except-spare FLOW_VARIANT=$(SPARE_VARIANT) SPARE_VARIANT=$(SPARE_VARIANT) \
		INT_VARIANT=$(INT_VARIANT) DESIGN_JSON=$(INT_DESIGN_JSON) && \
	$(MAKE) reset-offset selftest-reset-offset && exit $$verdict

# Release 1.3's own whole sign-off run and own checks (the integration ECO)
signoff-release-1.3: integration macro-liberty
	signoff run $(INT_CONFIG) -D variant=$(INT_VARIANT) -D released=$(ECO_VARIANT) --out build/signoff/integration \
		-j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	verdict=$$?; $(MAKE) own-checks own-checks-selftest check-frozen-except selftest-frozen-except \
		FLOW_VARIANT=$(INT_VARIANT) INT_VARIANT=$(INT_VARIANT) DESIGN_JSON=$(INT_DESIGN_JSON) && \
	$(MAKE) reset-offset selftest-reset-offset && exit $$verdict

# Release 1.0's own whole sign-off run and own checks
signoff-release-1.0: eco macro-liberty
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) --out build/signoff/full -j $(SIGNOFF_CORES) \
		$(SIGNOFF_FLAGS); \
	verdict=$$?; $(MAKE) own-checks own-checks-selftest FLOW_VARIANT=$(ECO_VARIANT) && exit $$verdict
