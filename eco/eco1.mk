# ECO 1: error counts cleared by field and ID 0x4B44_0101, on the routed database of the frozen design

ECO1_CONFIG = signoff/keady_dmc_eco1.toml
ECO1_WORK = build/eco1
ECO1_SOURCE = $(ECO1_WORK)/source
ECO1_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco1-source eco1-synth eco1-function

# patched copy of the RTL and the testbench, and its design file
eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SOURCE) -p1 < $$patch; done
	sed -e 's|"rtl/|"$(ECO1_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO1_SOURCE)/tb/|' design.json > $(ECO1_WORK)/design.json

# The patched copy is synthesized on its own, with the frozen design's synthesis settings, for equivalence
# with the routed ECO. It runs again when the content of the copy or of those settings changes.
ECO1_SYNTH_WORK = $(ECO1_WORK)/synth
ECO1_SYNTH_RESULTS = $(ECO1_SYNTH_WORK)/results/ihp-sg13g2/keady_dmc/base
ECO1_SYNTH_INPUTS = $(filter-out rtl/%,$(SYNTH_INPUTS))

eco1-synth: eco1-source
	@hash=$$(sha256sum $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv)) $(ECO1_SYNTH_INPUTS) | sed 's|$(ECO1_SOURCE)/||' \
		| sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO1_SYNTH_WORK)/synth.hash 2>/dev/null)" = "$$hash" ] && [ -f $(ECO1_SYNTH_RESULTS)/1_2_yosys.v ]; then \
		echo "eco1-synth: inputs unchanged"; \
	else \
		rm -f $(ECO1_SYNTH_WORK)/synth.hash; \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
			WORK_HOME=$(abspath $(ECO1_SYNTH_WORK)) NUM_CORES=$(FLOW_CORES) \
			VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv)))" synth && \
		echo $$hash > $(ECO1_SYNTH_WORK)/synth.hash; \
	fi

# The ECO stage starts from the frozen design's final database, and writes its own final database and GDS as
# the flow variant eco1 beside it.
ECO1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/keady_dmc/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/keady_dmc/eco1
ECO1_STAGE = $(ECO1_WORK)/stage
ECO1_INPUTS = eco/eco1.mk eco/eco1_edit.tcl eco/eco1_route.tcl eco/eco1_finish.tcl eco/eco1_wires.tcl
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1
ECO1_ENV = ECO1_WORK=$(abspath $(ECO1_STAGE)) ECO1_START=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	ECO1_NETS=$(abspath $(ECO1_STAGE)/nets.txt) ECO1_PRUNED=$(abspath $(ECO1_STAGE)/pruned.txt) \
	ECO1_PATCHED_ODB=$(abspath $(ECO1_STAGE)/patched.odb) \
	ECO1_PATCHED_DEF=$(abspath $(ECO1_STAGE)/patched.def) ECO1_ROUTED_DEF=$(abspath $(ECO1_STAGE)/routed.def) \
	ECO1_FINAL_ODB=$(abspath $(ECO1_RESULTS)/6_1_fill.odb)

.PHONY: eco1

eco1: final
	@hash=$$( (cat $(FLOW_STAMPS)/finish.hash; sha256sum $(ECO1_INPUTS)) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(FLOW_STAMPS)/eco1.hash 2>/dev/null)" = "$$hash" ] && [ -f $(ECO1_RESULTS)/6_final.gds ]; then \
		echo "eco1: inputs unchanged"; \
	else \
		rm -rf $(FLOW_STAMPS)/eco1.hash $(ECO1_STAGE) $(ECO1_RESULTS) $(ECO1_LOGS); \
		mkdir -p $(ECO1_STAGE) $(ECO1_RESULTS) && \
		$(ECO1_ENV) $(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1_edit.tcl) RUN_LOG_NAME_STEM=6_eco1_edit && \
		$(ECO1_ENV) $(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1_route.tcl) RUN_LOG_NAME_STEM=6_eco1_route && \
		if grep -q 'violation type' $(ECO1_STAGE)/route_drc.rpt; then \
			grep -o 'net:[^ ]*' $(ECO1_STAGE)/route_drc.rpt | sed 's/^net://' | sort -u \
				| grep -vxFf $(ECO1_STAGE)/routed.txt > $(ECO1_STAGE)/released.txt; \
			echo "eco1: held nets released after the first route:" $$(cat $(ECO1_STAGE)/released.txt); \
			$(ECO1_ENV) $(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1_route.tcl) RUN_LOG_NAME_STEM=6_eco1_route_again; \
		fi && \
		! grep -q 'violation type' $(ECO1_STAGE)/route_drc.rpt && \
		grep -q 'ANT-0002\] Found 0 net violations' $(ECO1_LOGS)/6_eco1_route*.log && \
		$(ECO1_ENV) $(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1_finish.tcl) RUN_LOG_NAME_STEM=6_eco1_finish && \
		cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc && \
		cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc && \
		$(ECO1_ORFS) do-6_report do-gds && \
		$(MAKE) --no-print-directory eco1-timing && \
		echo $$hash > $(FLOW_STAMPS)/eco1.hash; \
	fi
	grep -h '^eco1' $(ECO1_LOGS)/6_eco1_*.log $(ECO1_STAGE)/timing_*.log

# Setup and hold of the frozen design and of the ECO at each corner and mode, on sign-off's parasitics, for
# the whole design and for the registers that the change reaches. A negative slack in the ECO fails.
ECO1_TIMING_RUNS = $(foreach label,frozen eco1,$(foreach mode,func shift,$(foreach corner,slow typ fast,$(label):$(mode):$(corner))))

.PHONY: eco1-timing
eco1-timing:
	@for run in $(ECO1_TIMING_RUNS); do echo $$run; done | xargs -P 6 -I {} bash -c 'IFS=: read -r label mode corner <<< "{}"; \
		database=$(abspath $(FLOW_RESULTS))/6_final.odb; \
		if [ $$label = eco1 ]; then database=$(abspath $(ECO1_RESULTS))/6_final.odb; fi; \
		ECO1_DATABASE=$$database ECO1_LABEL=$$label ECO1_MODE=$$mode ECO1_CORNER=$$corner FLOW_ROOT=$(CURDIR) \
			openroad -no_init -no_splash -threads 2 -exit eco/eco1_timing.tcl \
			> $(ECO1_STAGE)/timing_$${label}_$${mode}_$$corner.log 2>&1 \
			|| echo "FAIL: eco1 timing $$label $$mode $$corner did not run" >> $(ECO1_STAGE)/timing_$${label}_$${mode}_$$corner.log'
	@grep -h '^eco1 timing\|^FAIL' $(ECO1_STAGE)/timing_*.log
	@! grep -q '^FAIL' $(ECO1_STAGE)/timing_*.log
	@! grep -h '^eco1 timing eco1 ' $(ECO1_STAGE)/timing_*.log | grep -q ' -[0-9.]* ns'

# sign-off's function checks on the patched copy, with its synthesis
eco1-function: eco1-synth
	signoff run $(ECO1_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(ECO1_WORK)/signoff/function

# the project's own checks on the ECO's final database and on the patched RTL
ECO1_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/keady_dmc/eco1
ECO1_CHECKS = eco1-scan-sim eco1-xcheck eco1-clock-report eco1-hold-report eco1-loop-report eco1-floorplan
ECO1_CHECK_ARGUMENTS = CHECK_DATABASE=$(ECO1_RESULTS)/6_final.odb FLOW_REPORTS=$(ECO1_REPORTS)

.PHONY: $(ECO1_CHECKS)

eco1-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_WORK=$(ECO1_WORK)/scan_sim

eco1-xcheck: eco1-source
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO1_WORK)/xcheck \
		XCHECK_RTL="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1_WORK)/design.json'))['files']))")"

eco1-clock-report:
	$(MAKE) --no-print-directory clock-report $(ECO1_CHECK_ARGUMENTS)

eco1-hold-report:
	$(MAKE) --no-print-directory hold-report $(ECO1_CHECK_ARGUMENTS)

eco1-loop-report:
	$(MAKE) --no-print-directory loop-report $(ECO1_CHECK_ARGUMENTS)

eco1-floorplan:
	@mkdir -p $(ECO1_WORK)
	FLOW_DATABASE=$(ECO1_RESULTS)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
		| tee $(ECO1_WORK)/check_floorplan_final.log

# routed picture of the ECO's area, its cells and nets highlighted
.PHONY: eco1-image
eco1-image:
	ECO1_DATABASE=$(ECO1_RESULTS)/6_final.odb ECO1_IMAGE=$(abspath $(ECO1_REPORTS))/keady_dmc_eco1.png \
		xvfb-run -a openroad -no_init -no_splash -gui -threads 2 eco/eco1_image.tcl
