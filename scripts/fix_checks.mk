# Own checks of the metal fix (release 1.5) against release 1.4, included by the top Makefile after
# scripts/checks.mk, eco/spare.mk and eco/fix.mk

GDS_DIFF_THREADS ?= 3
GDS_DIFF = $(OWN_RUN) scripts/check_gds_diff.py --kit-klayout $(FLOW_HOME)/platforms/asap7/KLayout \
	--threads $(GDS_DIFF_THREADS)
GDS_DIFF_SELFTEST = $(SELFTEST_WORK)/gds_diff
SPARE_FIX_SELFTEST = $(SELFTEST_WORK)/spares_fix

.PHONY: check-gds-diff selftest-gds-diff check-spares-fix selftest-spares-fix

# Layer XOR of the two GDS files, about 2.5 minutes on three threads. The whole table stays in the
# results folder, and only the changed layers and the verdict are shown.
check-gds-diff:
	$(GDS_DIFF) $(SPARE_RESULTS)/6_final.gds $(FIX_RESULTS)/6_final.gds > $(FIX_RESULTS)/gds_diff.txt 2>&1; \
	status=$$?; grep -E "^(DIFF|FAIL|GDS DIFF)" $(FIX_RESULTS)/gds_diff.txt; exit $$status

selftest-gds-diff:
	rm -rf $(GDS_DIFF_SELFTEST) && mkdir -p $(GDS_DIFF_SELFTEST)
	$(OWN_RUN) scripts/gds_move_cell.py $(SPARE_RESULTS)/6_final.gds $(GDS_DIFF_SELFTEST)/moved.gds \
		--instance spare_0_inv_0 --sites 3
	! $(GDS_DIFF) $(SPARE_RESULTS)/6_final.gds $(GDS_DIFF_SELFTEST)/moved.gds > $(GDS_DIFF_SELFTEST)/moved.log 2>&1
	grep -q "^FAIL  7/0 Gate drawing: below M1 and changed" $(GDS_DIFF_SELFTEST)/moved.log
	grep -q "^FAIL  18/0 V0 drawing: below M1 and changed" $(GDS_DIFF_SELFTEST)/moved.log
	grep -q "^GDS DIFF FAILED" $(GDS_DIFF_SELFTEST)/moved.log
	rm -f $(GDS_DIFF_SELFTEST)/moved.gds
	@echo "check_gds_diff.py failed on release 1.4's GDS with spare_0_inv_0 moved by three sites, as it must"

# The spare set after the fix, with the taken cells held to the stage's record
check-spares-fix:
	$(SPARE_CHECK) --def $(FIX_RESULTS)/6_final.def --chains $(FIX_RESULTS)/scan_chains.txt \
		--taken $(FIX_RESULTS)/fix_record.txt

# A made-up fix on release 1.4's DEF must pass, and two bad copies of it must fail: the taken cell's
# input left on its tie net, and an untaken spare's output on a net of the design.
selftest-spares-fix:
	rm -rf $(SPARE_FIX_SELFTEST) && mkdir -p $(SPARE_FIX_SELFTEST)
	$(OWN_RUN) scripts/spare_fix_corrupt.py $(SPARE_RESULTS)/6_final.def $(SPARE_FIX_SELFTEST)
	$(SPARE_CHECK) --def $(SPARE_FIX_SELFTEST)/fix.def --chains $(SPARE_RESULTS)/scan_chains.txt \
		--taken $(SPARE_FIX_SELFTEST)/fix_record.txt > $(SPARE_FIX_SELFTEST)/fix.log 2>&1
	! $(SPARE_CHECK) --def $(SPARE_FIX_SELFTEST)/tied.def --chains $(SPARE_RESULTS)/scan_chains.txt \
		--taken $(SPARE_FIX_SELFTEST)/fix_record.txt > $(SPARE_FIX_SELFTEST)/tied.log 2>&1
	grep -q "^FAIL  spare_0_xor2_0/A: on spare_0_low, the record connects " $(SPARE_FIX_SELFTEST)/tied.log
	! $(SPARE_CHECK) --def $(SPARE_FIX_SELFTEST)/unrecorded.def --chains $(SPARE_RESULTS)/scan_chains.txt \
		--taken $(SPARE_FIX_SELFTEST)/fix_record.txt > $(SPARE_FIX_SELFTEST)/unrecorded.log 2>&1
	grep -q "^FAIL  spare_1_inv_0/Y: output on .*, not open" $(SPARE_FIX_SELFTEST)/unrecorded.log
	rm -f $(SPARE_FIX_SELFTEST)/*.def
	@echo "check_spares.py --taken passed on the made-up fix and failed on both bad copies, as it must"
