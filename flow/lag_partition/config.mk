PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export DESIGN_NAME = lag_partition
export PLATFORM = sky130hd

# SOURCES AND CONSTRAINTS
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/acs_pkg.sv \
                       $(PROJECT_ROOT)/rtl/acs_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lag_*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/lag_partition.sdc
export ACS_SDC_FILE = $(SDC_FILE)
export ACS_SDC_MODE = flow

# CORNERS
# Synthesis maps against the slow corner, so LIB_FILES must win over the platform's typical library.
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
override export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The lag adders keep over 3 ns of slack at the slow corner when mapped for area, so the partition
# takes the area script. The speed recipe (no ABC in synth, no adder map) cost 25% more area and
# 70% more cells for slack that no path needs.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11000

# Enable flip-flops would become sedfxtp after scan replacement, which costs 0.4 ns at the slow corner.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# FLOORPLAN
# floorplan.mk holds DIE_AREA and CORE_AREA, written by flow/floorplan/partition_floorplan.py.
ifneq ($(wildcard $(FLOW_SCRIPTS)/lag_partition/floorplan.mk),)
include $(FLOW_SCRIPTS)/lag_partition/floorplan.mk
else
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.73
endif
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/common/partition_pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PDN_TCL = $(FLOW_SCRIPTS)/common/partition_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan/scan_replace.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/common/tie_padding.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/tie_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/post_global_route.tcl

# SCAN
export SCAN_CHAINS = 4
export SCAN_DOMAINS = * 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export FLOW_SCRIPTS_DIR = $(FLOW_SCRIPTS)
