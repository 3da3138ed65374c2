# setup slack of the command-select loop in each mode, and the hold cells on its worst paths
.PHONY: loop-report loop-report-bad

loop-report:
	@mkdir -p $(FLOW_REPORTS)
	@faults=0; for mode in func shift; do \
		FLOW_DATABASE=$(CHECK_DATABASE) LOOP_MODE=$$mode \
			openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/select_loop_report.tcl \
			> $(FLOW_REPORTS)/select_loop_$$mode.txt 2>&1 || faults=$$((faults + 1)); \
		grep -h '^func\|^shift\|^FAIL\|^select_loop_report' $(FLOW_REPORTS)/select_loop_$$mode.txt; \
	done; test $$faults -eq 0

# Four delay cells named as hold cells lengthen the worst loop path. The report must fail and list each of
# them, which also tells this case from a design whose loop misses already.
loop-report-bad:
	@mkdir -p $(CASE_DIR)
	FLOW_DATABASE=$(CHECK_DATABASE) CASE_DATABASE=$(CASE_DIR)/select_loop_bad.odb \
		openroad -no_init -no_splash -threads 1 -exit tests/cases/select_loop_bad.tcl > $(CASE_DIR)/select_loop_bad.log 2>&1
	@grep -h '^select_loop_bad' $(CASE_DIR)/select_loop_bad.log
	@status=0; FLOW_DATABASE=$(CASE_DIR)/select_loop_bad.odb LOOP_MODE=func \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/select_loop_report.tcl \
		> $(CASE_DIR)/select_loop_report.txt 2>&1 || status=$$?; \
	grep -h '^func\|^FAIL' $(CASE_DIR)/select_loop_report.txt; \
	expected=$$(sed -n 's/^select_loop_bad: \([0-9]*\) delay cells.*/\1/p' $(CASE_DIR)/select_loop_bad.log); \
	found=$$(grep -c '^func   hold cell hold_case_' $(CASE_DIR)/select_loop_report.txt || true); \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL: func select loop setup slack' $(CASE_DIR)/select_loop_report.txt \
		|| [ -z "$$expected" ] || [ "$$found" != "$$expected" ]; then \
		echo "loop-report-bad: the select loop report missed the delay cells ($$found of $$expected listed)"; exit 1; \
	fi; echo "loop-report-bad: the select loop report failed and listed all $$found cells, as it must"
