FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_ROOT

export DESIGN_NAME = keady_dmc
export DESIGN_NICKNAME = keady_dmc
export PLATFORM = ihp-sg13g2

# rtl and sram views
export VERILOG_FILES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_ROOT)/flow/keady_dmc_flow.sdc
export FLOW_SDC = $(SDC_FILE)

SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# corners
# Setup and hold are repaired at every corner, the typical one included.
export CORNERS = slow typ fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/synth_canonicalize.tcl
export ABC_AREA = 1
# Carry chains take Yosys's own Brent-Kung map, not the flow's default Kogge-Stone map (its -extra-map),
# which took 8,440 um2 more of cells and set the starting utilization at 52.54%, outside the floorplan
# check's band at the frozen outline. The setting must not be empty, so it names the top, as the flow's
# hierarchy step does already.
export SYNTH_OPERATIONS_ARGS = -top $(DESIGN_NAME)
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
export START_UTILIZATION = 52
export START_ASPECT = 2.5
export FAB_STRIP_HEIGHT = 100
export CORE_MARGIN = 10
# core of the RTL freeze (52.05% at its synthesis), which gives the die 2715.84 x 1099.98 um
export FROZEN_CORE = 2695.68 1077.30
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/set_rc.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/keepout.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/check_floorplan_stage.tcl

# scan, by domain
export SCAN_CHAINS = ctl 12 fab 3 io 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# The placer's congestion estimate marks about 30% of its tiles overflowed on placements that route
# without overflow, so its routability mode only packs cells. Once it raised the target density to
# 0.935, and the global route then overflowed in 62,902 places. It is left off.
export GPL_ROUTABILITY_DRIVEN = 0
# At the stock step coefficient of 1.05 the read_channel fence diverged at iteration 280 (GPL-0307)
# after the configuration clear flop was added, at 6 and 8 threads alike; a smaller step converges.
export MAX_PLACE_STEP_COEF = 1.04
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/check_place_stage.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/place_repair.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# reports
export SKIP_REPORT_METRICS = 1

# Settings after placement stand apart, so that changing them reruns only the stages that read them.
include $(FLOW_ROOT)/flow/backend.mk
