# ECO after detailed routing, ahead of the final stage
# The ECO reads the router's own database (5_3_fillcell.odb, which ORFS copies to 5_route.odb) and its
# result replaces 5_route.odb, so that ORFS's final stage, its extraction and the GDS take the repaired
# design without change. A second run starts again from the router's database, never from its own output.
ECO_INPUTS = flow/eco.mk flow/eco.tcl flow/eco_edits.tcl flow/macro_diodes.tcl flow/antenna_margin.tcl

# Slow and fast parasitics are scaled to the kit's corner decks, so the margins cover only the new nets,
# which are timed without wires until they are routed.
# Setup is met at every corner when the router ends, so setup repair takes only what the edits and the
# routed extraction leave below a small margin. Every further repair is a net to reroute.
export ECO_SETUP_MARGIN ?= 0.02
# Hold on the SRAM inputs came out 0.005 ns short at the fast corner after routing, at the flow's margin of
# 0.05 ns on global-route parasitics; on the routed extraction a smaller margin suffices.
export ECO_HOLD_MARGIN ?= 0.04
# The flow repairs at 20% on global-route parasitics; on the routed extraction a margin of 10% catches the
# SRAM data input that came out 1% over its limit, without buffering every long net.
export ECO_SLEW_MARGIN ?= 10
export ECO_CAP_MARGIN ?= 10
# the kit's default maximum transition at the slow corner (sg13g2_stdcell_slow_1p08V_125C.lib)
export ECO_MAX_TRANSITION ?= 2.5074
# 90% of the SRAM inputs' slew limit at the slow corner (0.595 ns in the SRAM's Liberty): above it, an SRAM
# input gets a buffer beside its pin (flow/eco_edits.tcl)
export ECO_SRAM_INPUT_SLEW ?= 0.535
# leaf buffers whose latest register lies more than ECO_LEAF_SKEW ns after the domain's earliest register
# move to an earlier tree net within ECO_LEAF_RADIUS um (flow/eco_edits.tcl). The clock report's limit is
# 0.6 ns; the 0.1 ns between covers the ECO's extraction, which read the trees up to 0.1 ns apart from the
# clock report's (runs/eco-2). The late leaves hang 250 to 665 um from the branch buffer that feeds them, so
# a tap within 350 um is no longer a wire than the one they have.
export ECO_LEAF_TAPS ?= 1
export ECO_LEAF_SKEW ?= 0.5
export ECO_LEAF_RADIUS ?= 350
# delay cells on the ctl_clk mux's scan input, sized on the routed shift skew (flow/eco_edits.tcl)
export ECO_SHIFT_BALANCE ?= 1
# SRAM clock gates moved to register tree nets within ECO_TAP_RADIUS um (flow/eco_edits.tcl)
export ECO_SRAM_TAPS ?= 1
export ECO_TAP_RADIUS ?= 150
export ECO_TNS_END_PERCENT ?= 100
# After detailed routing, a gate that OpenROAD's antenna check reads within ECO_ANTENNA_MARGIN percent of a
# routing layer's cumulative limit gets a diode beside it (flow/antenna_margin.tcl), unless a diode on its net
# lies within ECO_ANTENNA_REACH um, in up to ECO_ANTENNA_MARGIN_ROUNDS rounds of diodes and rerouting. On the
# layout of signoff-14 the kit's deck read the 104 gates that both it and OpenROAD read at 150 or more up to
# 2.5% above OpenROAD, and 31 gates lay within 10%.
export ECO_ANTENNA_MARGIN ?= 10
export ECO_ANTENNA_REACH ?= 50
export ECO_ANTENNA_MARGIN_ROUNDS ?= 3
# 0 leaves setup repair unbounded
export ECO_SETUP_ITERATIONS ?= 0
# a resized cell legalized farther away than this, in um, is reverted
export ECO_MAX_DISPLACEMENT ?= 20

.PHONY: eco

eco: route
	@hash=$$( (cat $(FLOW_STAMPS)/route.hash; sha256sum $(ECO_INPUTS)) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(FLOW_STAMPS)/eco.hash 2>/dev/null)" = "$$hash" ] && [ -f $(FLOW_RESULTS)/5_4_eco.odb ]; then \
		echo "eco: inputs unchanged"; \
		touch $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb; \
	else \
		rm -f $(FLOW_STAMPS)/eco.hash $(FLOW_RESULTS)/5_4_eco.odb; \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
		test -f $(FLOW_RESULTS)/5_4_eco.odb && \
		cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
		echo $$hash > $(FLOW_STAMPS)/eco.hash; \
	fi
	grep -h '^eco' $(FLOW_WORK)/logs/ihp-sg13g2/keady_dmc/base/5_4_eco.log
