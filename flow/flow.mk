FLOW_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/keady_dmc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/keady_dmc/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(FLOW_CORES)

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/keady_dmc_flow.sdc \
	flow/synth_canonicalize.tcl flow/clock_gate_cell.v flow/clock_mux_cell.v
FLOORPLAN_INPUTS = flow/floorplan_size.tcl flow/floorplan.tcl flow/pins.tcl flow/make_tracks.tcl \
	flow/fastroute.tcl flow/keepout.tcl flow/pdn.tcl flow/stage_checks.tcl flow/check_floorplan_stage.tcl \
	flow/set_rc.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/stage_checks.tcl flow/check_place_stage.tcl flow/io_buffers.tcl flow/place_repair.tcl flow/rebuffer_chains.tcl \
	flow/backend.mk
CTS_INPUTS = flow/backend.mk flow/cts_repair.tcl flow/rebuffer_chains.tcl
ROUTE_INPUTS = flow/backend.mk flow/route_prepare.tcl flow/route_repair.tcl flow/rebuffer_chains.tcl flow/macro_diodes.tcl
FINAL_INPUTS = flow/backend.mk

# A stage runs again only when the content of its inputs or of an earlier stage changes. Otherwise its
# outputs are touched in flow order, because a fresh checkout makes every source newer than build/.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (cat $(FLOW_STAMPS)/$(2).hash 2>/dev/null; sha256sum $(3)) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" = "$$hash" ] && [ -f $(FLOW_RESULTS)/$(4) ]; then \
		echo "$(1): inputs unchanged"; \
		for file in $(5); do touch $(FLOW_RESULTS)/$$file; done; \
	else \
		rm -f $(FLOW_STAMPS)/$(1).hash; \
		$(ORFS) clean_$(1) && $(ORFS) $(1) && echo $$hash > $(FLOW_STAMPS)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan place cts route final place-report place-image layout-image

synth:
	$(call flow_stage,synth,none,$(SYNTH_INPUTS),1_synth.odb,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,2_1_floorplan.odb 2_1_floorplan.sdc 2_floorplan.sdc 2_2_floorplan_macro.odb 2_2_floorplan_macro.tcl 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),3_place.odb,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)

cts: place
	$(call flow_stage,cts,place,$(CTS_INPUTS),4_cts.odb,4_1_cts.odb 4_cts.odb 4_cts.sdc)

route: cts
	$(call flow_stage,route,cts,$(ROUTE_INPUTS),5_route.odb,5_1_grt.odb 5_1_grt.sdc route.guide 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	grep -h -A9 'Final congestion report' $(FLOW_WORK)/logs/ihp-sg13g2/keady_dmc/base/5_1_grt.log | tail -1
	grep -h 'Total number of violations\|violations = ' $(FLOW_WORK)/logs/ihp-sg13g2/keady_dmc/base/5_2_route.log | tail -1

final: eco
	$(call flow_stage,finish,eco,$(FINAL_INPUTS),6_final.gds,6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)

place-report: place
	for mode in func shift; do \
		FLOW_ROOT=$(CURDIR) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_MODE=$$mode \
			openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/place_report.tcl \
			> $(FLOW_REPORTS)/place_timing_$$mode.txt || exit 1; \
	done
	grep -h '^setup' $(FLOW_REPORTS)/place_timing_func.txt $(FLOW_REPORTS)/place_timing_shift.txt

place-image: place
	FLOW_DATABASE=$(PLACED_ODB) FLOW_IMAGE=$(abspath $(FLOW_REPORTS))/keady_dmc_place.png \
		xvfb-run -a openroad -no_init -no_splash -gui -threads $(FLOW_CORES) flow/place_image.tcl

layout-image: final
	FLOW_DATABASE=$(FLOW_RESULTS)/6_final.odb FLOW_IMAGE=$(abspath $(FLOW_REPORTS))/keady_dmc_layout.png FLOW_IMAGE_WIRES=1 \
		xvfb-run -a openroad -no_init -no_splash -gui -threads $(FLOW_CORES) flow/place_image.tcl

# clock tree and hold-buffer checks of the specification's targets, on the final database by default
.PHONY: clock-report hold-report
CHECK_DATABASE ?= $(FLOW_RESULTS)/6_final.odb

clock-report:
	@faults=0; for mode in func shift; do for corner in slow typ fast; do \
		FLOW_DATABASE=$(CHECK_DATABASE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
			openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/clock_tree_report.tcl \
			> $(FLOW_REPORTS)/clock_tree_$${mode}_$$corner.txt 2>&1 || faults=$$((faults + 1)); \
		grep -h '^func\|^shift\|^FAIL\|^clock_tree_report' $(FLOW_REPORTS)/clock_tree_$${mode}_$$corner.txt; \
	done; done; test $$faults -eq 0

hold-report:
	@faults=0; for mode in func shift; do \
		FLOW_DATABASE=$(CHECK_DATABASE) HOLD_MODE=$$mode \
			openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/hold_buffer_report.tcl \
			> $(FLOW_REPORTS)/hold_buffers_$$mode.txt 2>&1 || faults=$$((faults + 1)); \
		grep -h '^func\|^shift\|^FAIL\|^hold_buffer_report' $(FLOW_REPORTS)/hold_buffers_$$mode.txt; \
	done; test $$faults -eq 0

# Each check must fail on a database made bad on purpose: a register's clock delayed by three delay cells,
# and unconnected delay cells named as hold buffers up to 10% of the standard-cell area.
.PHONY: clock-report-bad hold-report-bad
CASE_DIR = $(FLOW_WORK)/cases

clock-report-bad:
	@mkdir -p $(CASE_DIR)
	FLOW_DATABASE=$(CHECK_DATABASE) CASE_DATABASE=$(CASE_DIR)/clock_tree_bad.odb \
		openroad -no_init -no_splash -threads 1 -exit tests/cases/clock_tree_bad.tcl > $(CASE_DIR)/clock_tree_bad.log 2>&1
	@status=0; FLOW_DATABASE=$(CASE_DIR)/clock_tree_bad.odb CLOCK_MODE=func CLOCK_CORNER=slow \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/clock_tree_report.tcl \
		> $(CASE_DIR)/clock_tree_report.txt 2>&1 || status=$$?; \
	grep -h '^FAIL' $(CASE_DIR)/clock_tree_report.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL: func slow ctl_clk skew' $(CASE_DIR)/clock_tree_report.txt; then \
		echo "clock-report-bad: the clock-tree report passed a delayed register"; exit 1; \
	fi; echo "clock-report-bad: the clock-tree report failed, as it must"

hold-report-bad:
	@mkdir -p $(CASE_DIR)
	FLOW_DATABASE=$(CHECK_DATABASE) CASE_DATABASE=$(CASE_DIR)/hold_buffers_bad.odb \
		openroad -no_init -no_splash -threads 1 -exit tests/cases/hold_buffers_bad.tcl > $(CASE_DIR)/hold_buffers_bad.log 2>&1
	@status=0; FLOW_DATABASE=$(CASE_DIR)/hold_buffers_bad.odb HOLD_MODE=func \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/hold_buffer_report.tcl \
		> $(CASE_DIR)/hold_buffer_report.txt 2>&1 || status=$$?; \
	grep -h '^FAIL' $(CASE_DIR)/hold_buffer_report.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL: hold buffers take' $(CASE_DIR)/hold_buffer_report.txt; then \
		echo "hold-report-bad: the hold-buffer report passed 10% of delay cells"; exit 1; \
	fi; echo "hold-report-bad: the hold-buffer report failed, as it must"

include flow/eco.mk
