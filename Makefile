SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP := keady_dmc
CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 4

.PHONY: all ci lint function early placed-logic check-floorplan check-place-timing signoff signoff-run signoff-runs \
	check-floorplan-final help

all: ci

help:
	@echo "make ci          CI: lock, design, bench, mutants, flow through placement, early sign-off, floorplan check, antenna cases"
	@echo "make function    lock, design, bench, coverage and mutants checks of the sign-off command"
	@echo "make place       synthesis, floorplan and placement (flow/flow.mk)"
	@echo "make cts         clock trees, with setup and hold repair after them"
	@echo "make route       global and detailed routing with antenna repair and fill cells"
	@echo "make eco         port buffers, late clock leaves, shift balance, SRAM clock taps and repair on the routed database's extraction"
	@echo "make final       final database, extracted parasitics and GDS, after the ECO"
	@echo "make handoff     GDS, LEF, Liberty, netlists, SPEF and SDC for the chip in build/handoff, each read back"
	@echo "make clock-report  insertion delay and skew per domain, corner and mode"
	@echo "make hold-report   hold-buffer area by clock pair and mode on the routed database"
	@echo "make loop-report   routed setup slack of the command-select loop at the slow corner, both modes"
	@echo "make early       sign-off's early checks on the placed database"
	@echo "make placed-logic  sign-off's structure, size and crossings checks on the placed database"
	@echo "make check-place-timing  placed slack against the placement bars, and the select loop"
	@echo "make model       Murphi ordering models (outside CI)"
	@echo "make signoff     GDS from a clean build, the sign-off command, and the project's own checks"
	@echo "make scan-sim    shift simulation of the final netlist through all 16 chains"
	@echo "make xcheck      four-state simulation: no control output unknown after reset"
	@echo "make select-equivalence  k-induction proof that the select loop's flags keep the scheduler of b39f5e0"
	@echo "make config-shadow-proof  proof that a fab reset never loads the configuration shadow"
	@echo "make regs-clear-check  the fab reset reaches the six configuration registers only through flops"
	@echo "make antenna-check  antennas in the final GDS with the SRAMs' own wire and gates, by a stricter deck"
	@echo "make antenna-check-cases  that check on a bare wire at an SRAM input (must fail) and with a diode"

# rtl lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  +define+FUNCTIONAL rtl/*.sv

# sign-off groups
function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 | tee build/check_floorplan.log

# netlist structure, size and crossings on the placed database
placed-logic: place
	signoff run $(CONFIG) --only structure,size,crossings -D layout_stage=3_place -j $(SIGNOFF_JOBS) --out build/signoff/placed_logic

# placed setup slack of each clock against 5% of its period, and the select loop against one cycle
check-place-timing: place
	openroad -exit -no_init -threads 1 scripts/check_place_timing.tcl 2>&1 | tee build/check_place_timing.log

ci: function place early placed-logic check-floorplan check-place-timing antenna-check-cases

# full sign-off from the final database, and beside it the project's checks of the targets that the
# command does not measure; every step runs, and any failure fails the whole
SIGNOFF_CHECKS = scan-sim xcheck clock-report hold-report loop-report check-floorplan-final config-shadow-proof \
	regs-clear-check antenna-check-cases

signoff: final
	@mkdir -p build/signoff; failed=""; \
	$(MAKE) --no-print-directory signoff-run > build/signoff/full.log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory antenna-check > build/signoff/antenna.log 2>&1 & \
	antenna=$$!; \
	for step in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$antenna || failed="$$failed antenna-check"; \
	grep -h '^antenna-check' build/signoff/antenna.log | tail -n 12; \
	wait $$run || failed="$$failed signoff-run"; \
	tail -n 3 build/signoff/full.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full

# antennas in the GDS, with the wire and gates inside the SRAMs, by a stricter copy of the kit's deck
# (scripts/antenna_check.sh); the deck reads the whole layout flat and took about 40 minutes. Its own test
# builds an SRAM with a bare Metal2 wire on one input, which must fail, and the same wire joined to a diode
# on Metal1, which must pass.
.PHONY: antenna-check antenna-check-cases
ANTENNA_DIR = build/antenna
ANTENNA_THREADS ?= 4

antenna-check: final
	scripts/antenna_check.sh $(FLOW_RESULTS)/6_final.gds $(TOP) $(ANTENNA_DIR)/final $(ANTENNA_THREADS) \
		$(FLOW_RESULTS)/6_final.def

antenna-check-cases:
	$${PYTHON_EXE:-python3} tests/cases/antenna_cases.py $(ANTENNA_DIR)/cases
	@status=0; scripts/antenna_check.sh $(ANTENNA_DIR)/cases/antenna_bad.gds antenna_case $(ANTENNA_DIR)/cases/bad 2 \
		|| status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'FAIL: 2 gates over a limit' $(ANTENNA_DIR)/cases/bad/antenna_report.txt; then \
		echo "antenna-check-cases: the check passed an SRAM input with a bare wire"; exit 1; \
	fi
	scripts/antenna_check.sh $(ANTENNA_DIR)/cases/antenna_good.gds antenna_case $(ANTENNA_DIR)/cases/good 2
	@echo "antenna-check-cases: the check failed the bare wire and passed the wire with a diode, as it must"

check-floorplan-final: final
	FLOW_DATABASE=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
		| tee build/check_floorplan_final.log

# The select loop was rebuilt on registered compare flags. The proof holds the new scheduler equal, at every
# port and register, to the one before (b39f5e0) with the later slot, mode register and configuration copy
# repairs made to it in its own terms, and must fail on a copy with one flag loaded wrongly.
.PHONY: select-equivalence
FORMAL_WORK = build/formal

select-equivalence:
	mkdir -p $(FORMAL_WORK)
	git show b39f5e0:rtl/dmc_scheduler.sv | sed 's/^module dmc_scheduler /module dmc_scheduler_old /' \
		> $(FORMAL_WORK)/dmc_scheduler_b39f5e0.sv
	patch -s -o - $(FORMAL_WORK)/dmc_scheduler_b39f5e0.sv formal/scheduler_old_repairs.patch \
		> $(FORMAL_WORK)/dmc_scheduler_old.sv
	patch -s -o - rtl/dmc_scheduler.sv tests/cases/scheduler_flag_bad.patch > $(FORMAL_WORK)/dmc_scheduler_bad.sv
	cd formal && sby -f -d ../$(FORMAL_WORK)/prove scheduler_equivalence.sby prove
	cd formal && sby -f -d ../$(FORMAL_WORK)/bad scheduler_equivalence.sby bad

# The configuration shadow has no reset. The proof shows that no fab_clk edge with fab_rst_n low loads it,
# and must fail on a copy whose load enable is decoded from the copy state again.
.PHONY: config-shadow-proof

config-shadow-proof:
	mkdir -p $(FORMAL_WORK)
	patch -s -o - rtl/dmc_config_sync.sv tests/cases/config_shadow_bad.patch > $(FORMAL_WORK)/dmc_config_sync_bad.sv
	cd formal && sby -f -d ../$(FORMAL_WORK)/shadow_prove config_shadow.sby prove
	cd formal && sby -f -d ../$(FORMAL_WORK)/shadow_bad config_shadow.sby bad

# The six configuration registers have no reset pin; their clear is decided by a flop. The check shows that
# the fab reset reaches neither their flops nor those flops' inputs through logic alone, and must fail on a
# copy whose clear select is formed from the fab reset again.
.PHONY: regs-clear-check
REGS_CLEAR_CHECK = yosys -p "read_slang $(1) --top dmc_ahb_regs; script scripts/regs_clear_check.ys"

regs-clear-check:
	mkdir -p $(FORMAL_WORK)
	patch -s -o - rtl/dmc_ahb_regs.sv tests/cases/regs_clear_bad.patch > $(FORMAL_WORK)/dmc_ahb_regs_bad.sv
	$(call REGS_CLEAR_CHECK,rtl/dmc_ahb_regs.sv) > $(FORMAL_WORK)/regs_clear.log 2>&1 \
		|| { grep ERROR $(FORMAL_WORK)/regs_clear.log; echo "regs-clear-check: FAIL"; exit 1; }
	! $(call REGS_CLEAR_CHECK,$(FORMAL_WORK)/dmc_ahb_regs_bad.sv) > $(FORMAL_WORK)/regs_clear_bad.log 2>&1
	grep -q 'ERROR: Assertion failed: selection is not empty: @cone w:rst_n %i' $(FORMAL_WORK)/regs_clear_bad.log \
		|| { echo "regs-clear-check: the bad copy did not fail on the fab reset"; exit 1; }
	@echo "regs-clear-check: PASS (the fab reset reaches the six registers only through flops; the bad copy fails)"

include flow/flow.mk
include flow/loop_report.mk
include flow/handoff.mk
include scripts/xcheck.mk
include scripts/scan_shift.mk
-include model/model.mk
