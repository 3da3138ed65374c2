# hand-off views for chip integration, from the final database
HANDOFF_DIR ?= build/handoff
HANDOFF_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= build/signoff/full
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# the flow's Liberty at each corner
HANDOFF_LIBS_slow = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ = $(KIT_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(KIT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib
HANDOFF_LEFS = $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(HANDOFF_SRAM).lef

HANDOFF_ENV = HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	HANDOFF_CORNER_LIBS="slow {$(HANDOFF_LIBS_slow)} typ {$(HANDOFF_LIBS_typ)} fast {$(HANDOFF_LIBS_fast)}"
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SHOW = grep -h '^\(gds\|lef\|liberty\|netlist\|spef\|sdc\|FAIL\|Error\)'

# Reads back the views in folder $(1) with the chip's tools. Every reader runs, the failed ones are listed
# in $(1)/failed, and the readers' own lines are gathered in $(1)/summary.txt.
define handoff_read
	@mkdir -p $(1)/logs; failed=""; \
	HANDOFF_DIR=$(1) $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_read_layout.tcl \
		> $(1)/logs/read_layout.log 2>&1 || failed="$$failed layout"; \
	$(HANDOFF_PYTHON) -B scripts/handoff_read_gds.py --dir $(1) --sram $(HANDOFF_SRAM) \
		--sram-gds $(SRAM_VIEWS)/gds/$(HANDOFF_SRAM).gds > $(1)/logs/read_gds.log 2>&1 || failed="$$failed gds"; \
	HANDOFF_DIR=$(1) $(HANDOFF_ENV) $(HANDOFF_STA) scripts/handoff_read_liberty.tcl \
		> $(1)/logs/read_liberty.log 2>&1 || failed="$$failed liberty"; \
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(1) HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_STA) scripts/handoff_read_spef.tcl \
			> $(1)/logs/read_spef_$$corner.log 2>&1 || failed="$$failed spef_$$corner"; \
	done; \
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_DIR=$(1) HANDOFF_MODE=$$mode $(HANDOFF_ENV) $(HANDOFF_STA) scripts/handoff_read_sdc.tcl \
			> $(1)/logs/read_sdc_$$mode.log 2>&1 || failed="$$failed sdc_$$mode"; \
	done; \
	cd $(1)/logs && $(HANDOFF_SHOW) read_gds.log read_layout.log read_spef_typ.log read_liberty.log \
		read_spef_slow.log read_spef_fast.log read_sdc_func.log read_sdc_shift.log > ../summary.txt || true; \
	echo $$failed > ../failed
endef

.PHONY: handoff handoff-check handoff-bad

# The views are rebuilt from scratch each time, from the database of the last make final.
handoff:
	@for file in $(HANDOFF_DATABASE) $(HANDOFF_GDS); do \
		test -s $$file || { echo "FAIL: $$file is missing; run make final first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	@start=$$(date +%s); \
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/keady_dmc.gds; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_TECH_LEF=$(KIT_VIEWS)/lef/sg13g2_tech.lef \
		HANDOFF_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl \
		2>&1 | tee $(HANDOFF_DIR)/logs/spef.log | $(HANDOFF_SHOW); \
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl \
			2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$$mode.log | $(HANDOFF_SHOW); \
	done; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_OPENROAD) \
			scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/liberty_$${mode}_$$corner.log | $(HANDOFF_SHOW); \
	done; done; \
	for step in lef netlist; do \
		HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_$$step.tcl \
			2>&1 | tee $(HANDOFF_DIR)/logs/$$step.log | $(HANDOFF_SHOW); \
	done; \
	echo "handoff: views written in $$(( $$(date +%s) - start )) s"
	$(call handoff_read,$(HANDOFF_DIR))
	@cat $(HANDOFF_DIR)/summary.txt
	@if [ -n "$$(cat $(HANDOFF_DIR)/failed)" ]; then echo "handoff: failed to read back:" $$(cat $(HANDOFF_DIR)/failed); exit 1; fi
	@echo "handoff: every view in $(HANDOFF_DIR) reads back"

# the read-back alone, on the views in HANDOFF_DIR
handoff-check:
	$(call handoff_read,$(HANDOFF_DIR))
	@cat $(HANDOFF_DIR)/summary.txt
	@if [ -n "$$(cat $(HANDOFF_DIR)/failed)" ]; then echo "handoff-check: failed:" $$(cat $(HANDOFF_DIR)/failed); exit 1; fi
	@echo "handoff-check: every view in $(HANDOFF_DIR) reads back"

# A copy of the views with a truncated model, a truncated SPEF, no netlist with supply pins and SRAMs that
# are only referenced must fail in exactly those readers, and pass in the others.
HANDOFF_BAD_DIR ?= $(FLOW_WORK)/cases/handoff
HANDOFF_BAD_FAILS = layout gds liberty spef_typ

handoff-bad:
	rm -rf $(HANDOFF_BAD_DIR)
	$(HANDOFF_PYTHON) -B tests/cases/handoff_bad.py --views $(HANDOFF_DIR) --out $(HANDOFF_BAD_DIR) --sram $(HANDOFF_SRAM)
	$(call handoff_read,$(HANDOFF_BAD_DIR))
	@cat $(HANDOFF_BAD_DIR)/summary.txt
	@found="$$(cat $(HANDOFF_BAD_DIR)/failed)"; \
	if [ "$$found" != "$(HANDOFF_BAD_FAILS)" ]; then \
		echo "handoff-bad: the readers failed on {$$found} instead of {$(HANDOFF_BAD_FAILS)}"; exit 1; \
	fi; echo "handoff-bad: the readers failed on $$found, as they must"
