export DESIGN_NAME = rutile_mpa
export DESIGN_NICKNAME = rutile_mpa
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export RUNTIME_DIR ?= $(PROJECT_DIR)/build/kit

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# sources
RTL_DIR ?= $(PROJECT_DIR)/rtl
RTL_TOP ?= $(RTL_DIR)/rutile_mpa.sv
export VERILOG_FILES = $(RTL_TOP) $(filter-out %/rutile_mpa.sv,$(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc

# macros, with run-time copies: the Liberty without the 0.04 ns pin slew limit, the LEF with antenna gate area
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_DIR)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_DIR)/$(macro)_TT_1p8V_25C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis maps against the slow corner, and the platform would otherwise put back its typical view
override export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 13020
# no full-adder map, so that yosys builds carry-lookahead adders; the ripple-carry cells missed the multiplier stage by 11 ns
export ADDER_MAP_FILE =

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
# Release 1.3 takes its pins at release 1.0's places, which releases 1.1 and 1.2 kept, so that it fits the same chip
# routes. The pins are placed with the floorplan, and the pin placer then does not run.
export FOOTPRINT_TCL ?= $(PROJECT_DIR)/flow/pins_release_1_0.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export CORE_TARGET_UTILIZATION = 46
export CORE_TARGET_ASPECT = 4

# routing layers, set here because floorplan and placement read them too
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl
# repair_design works to 80% of the 1.0 ns slew limit and 90% of the capacitance limits, because the routed nets came
# out longer than their estimates (130 slew misses at ss, run r6); a margin of 50% upsized 3,622 cells and overflowed
# the global routes in the datapath column
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# the placement optimizer after legalization moves fenced cells out of their regions (DPL-0008)
export ENABLE_DPO = 0

# clock trees
# the trunks are placed by the hook, which also gives the tree builder its nets, and timing repair runs after the
# port delays have been read again against the built tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
# the router needed 24 of its 30 extra rounds on run r6, so it is given 60
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# reports, which the project's own scripts write after each stage
export SKIP_REPORT_METRICS = 1
