SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP := keady_dmc
CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 4
SIGNOFF_BOTH_JOBS ?= 5

.PHONY: all ci lint function early placed-logic check-floorplan check-place-timing signoff signoff-run signoff-runs \
	check-floorplan-final help

all: ci

help:
	@echo "make ci          CI: lock, design, bench, mutants, flow through placement, early sign-off, floorplan check"
	@echo "make function    lock, design, bench, coverage and mutants checks of the sign-off command"
	@echo "make place       synthesis, floorplan and placement (flow/flow.mk)"
	@echo "make cts         clock trees, with setup and hold repair after them"
	@echo "make route       global and detailed routing with antenna repair and fill cells"
	@echo "make eco         port buffers, late clock leaves, shift balance, SRAM clock taps and repair on the routed database's extraction"
	@echo "make final       final database, extracted parasitics and GDS, after the ECO"
	@echo "make eco1        ECO 1 on the final database: its cells, held-net route, final database and GDS (flow variant eco1)"
	@echo "make eco1-function  the patched copy of ECO 1, its synthesis and sign-off's function checks on it"
	@echo "make eco1-timing    setup and hold of the frozen design and of ECO 1 at every corner and mode"
	@echo "make handoff     GDS, LEF, Liberty, netlists, SPEF and SDC for the chip in build/handoff, each read back"
	@echo "make clock-report  insertion delay and skew per domain, corner and mode"
	@echo "make hold-report   hold-buffer area by clock pair and mode on the routed database"
	@echo "make loop-report   routed setup slack of the command-select loop at the slow corner, both modes"
	@echo "make early       sign-off's early checks on the placed database"
	@echo "make placed-logic  sign-off's structure, size and crossings checks on the placed database"
	@echo "make check-place-timing  placed slack against the placement bars, and the select loop"
	@echo "make model       Murphi ordering models (outside CI)"
	@echo "make signoff     GDS of both designs from a clean build, the sign-off command on both, and the project's own checks on both"
	@echo "make scan-sim    shift simulation of the final netlist through all 16 chains"
	@echo "make xcheck      four-state simulation: no control output unknown after reset"
	@echo "make select-equivalence  k-induction proof that the select loop's flags keep the scheduler of b39f5e0"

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

ci: function place early placed-logic check-floorplan check-place-timing

# full sign-off of the frozen design and of ECO 1 from their final databases, and beside it the project's
# checks of the targets that the command does not measure, on both; every step runs, and any failure fails
# the whole
SIGNOFF_CHECKS = scan-sim xcheck clock-report hold-report loop-report check-floorplan-final $(ECO1_CHECKS)

signoff: final eco1 eco1-synth
	@mkdir -p build/signoff; failed=""; \
	$(MAKE) --no-print-directory signoff-runs > build/signoff/runs.log 2>&1 & \
	runs=$$!; \
	for step in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$runs || failed="$$failed signoff-runs"; \
	cat build/signoff/runs.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full

# Both runs go side by side, since most of each is one long DRC deck.
signoff-runs: final eco1 eco1-synth
	@mkdir -p build/signoff; status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_BOTH_JOBS) --record --out build/signoff/full > build/signoff/full.log 2>&1 & \
	frozen=$$!; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_BOTH_JOBS) --record --out $(ECO1_WORK)/signoff/full \
		> build/signoff/eco1_full.log 2>&1 & \
	eco=$$!; \
	wait $$frozen || status=1; \
	wait $$eco || status=1; \
	tail -n 3 build/signoff/full.log build/signoff/eco1_full.log; \
	exit $$status

check-floorplan-final: final
	FLOW_DATABASE=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
		| tee build/check_floorplan_final.log

# The select loop was rebuilt on registered compare flags. The proof holds the new scheduler equal, at every
# port and register, to the one before (b39f5e0), and must fail on a copy with one flag loaded wrongly.
.PHONY: select-equivalence
FORMAL_WORK = build/formal

select-equivalence:
	mkdir -p $(FORMAL_WORK)
	git show b39f5e0:rtl/dmc_scheduler.sv | sed 's/^module dmc_scheduler /module dmc_scheduler_old /' \
		> $(FORMAL_WORK)/dmc_scheduler_old.sv
	patch -s -o - rtl/dmc_scheduler.sv tests/cases/scheduler_flag_bad.patch > $(FORMAL_WORK)/dmc_scheduler_bad.sv
	cd formal && sby -f -d ../$(FORMAL_WORK)/prove scheduler_equivalence.sby prove
	cd formal && sby -f -d ../$(FORMAL_WORK)/bad scheduler_equivalence.sby bad

include flow/flow.mk
include flow/loop_report.mk
include flow/handoff.mk
include scripts/xcheck.mk
include scripts/scan_shift.mk
-include model/model.mk
include eco/eco1.mk
