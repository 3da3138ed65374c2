# ECO after detailed routing
# The ECO reads the router's own database (5_3_fillcell.odb, which ORFS copies to 5_route.odb) and its
# result replaces 5_route.odb, so that ORFS's final stage, its extraction and the GDS take the repaired
# design without change. A second run starts again from the router's database, never from its own output.
ECO_INPUTS = flow/eco.mk flow/eco.tcl

# Slow and fast parasitics are scaled to the kit's corner decks, so the margins cover only the new nets,
# which are timed without wires until they are routed.
export ECO_SETUP_MARGIN ?= 0.1
export ECO_HOLD_MARGIN ?= 0.1
export ECO_TNS_END_PERCENT ?= 100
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
