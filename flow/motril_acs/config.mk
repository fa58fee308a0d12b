PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
export FLOW_SCRIPTS_DIR = $(FLOW_SCRIPTS)

export DESIGN_NAME = motril_acs
export PLATFORM = sky130hd

# MACRO VIEWS
# The SRAM views are run-time copies made by flow/flow.mk: the Liberty without the 0.04 ns input
# slew limit that stops repair at the slow corner, the LEF with antenna gate area on its inputs.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/lag_partition/views
MACRO_VIEWS ?= $(PROJECT_ROOT)/build/flow/macros
DIGITIZER = $(PROJECT_ROOT)/macros/acs_digitizer
export ADDITIONAL_LEFS = $(DIGITIZER)/acs_digitizer.lef \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(PARTITION_VIEWS)/lag_partition.lef
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
# The digitizer comes as an abstract only, and its layout is merged at chip level.
export GDS_ALLOW_EMPTY = acs_digitizer

# SOURCES AND CONSTRAINTS
# The partition and the digitizer come from their Liberty views, so their RTL stays out.
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/lag_%.sv $(PROJECT_ROOT)/rtl/acs_digitizer.sv, \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/motril_acs.func.sdc
# After the clock tree, repair reads the layout constraints, with scan_en free.
export ACS_SDC_FILE = $(PROJECT_ROOT)/constraints/motril_acs.flow.sdc

# CORNERS
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(DIGITIZER)/acs_digitizer_ss_100C_1v60.lib \
                        $(SRAM_LIB) $(PARTITION_VIEWS)/lag_partition_slow.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(DIGITIZER)/acs_digitizer_ff_n40C_1v95.lib \
                        $(SRAM_LIB) $(PARTITION_VIEWS)/lag_partition_fast.lib
# The ECO's last step (eco_fix.tcl) reads the typical corner too, where sign-off judges clock slew.
export TYPICAL_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(DIGITIZER)/acs_digitizer_tt_025C_1v80.lib \
                           $(SRAM_LIB) $(PARTITION_VIEWS)/lag_partition_typical.lib
override export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
# The correction unit's adders need the speed recipe. With the kit's adder map and Yosys's own ABC
# pass, the offset product and the lanes' sums took 24 to 45 levels and missed by up to 5 ns at
# placement. Without them, the same paths kept 6.7 to 9.0 ns at synthesis, for 17% more area.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 11000
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# FLOORPLAN
# floorplan.mk and floorplan.tcl are written by flow/floorplan/top_floorplan.py.
include $(FLOW_SCRIPTS)/motril_acs/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/motril_acs/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/motril_acs/channel_blockages.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/common/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan/scan_replace.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
# Clocks stay off met2, whose resistance is 5.7 times met3's: the trunk's 1.8 mm stages on met2
# took up to 1.25 ns at ss (run 018). Run 015 overflowed around the Van Vleck entry gates with
# clocks on met3 and up, but with the tree's double-spacing rule; with default rules, and the gates
# fed by one tap buffer, global routing converged with no overflow (run 021), while met2 left 54.
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
# The correction band is filled uniformly at about 0.47 by its guide region at this target. At 0.55
# the band reached 0.57 and, with the tree and hold buffers, 0.71 around the Van Vleck tables, where
# global routing overflowed (run 014).
export PLACE_DENSITY = 0.45
# The top is at 13% of its free area, so congestion is local, and the routability mode only inflated
# the guides' neighbours and spread the correction unit over the die (runs 003 and 004).
export GPL_ROUTABILITY_DRIVEN = 0
# Buffers that timing-driven placement adds belong to no guide region, and the placer pushed about
# 1,100 of them out of the full correction band into the south band and the west strip, far from
# their loads (run 013). Repair after global placement puts its buffers on the nets instead.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/motril_acs/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/motril_acs/post_global_place.tcl
# The tie cells' padding crashed the legalizer here (signal 11 in dpl::PlacementDRC::checkPadding)
# once the correction unit changed, so placement legalizes without it and the clock tree step, which
# legalizes again, sets it.

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.1
# Routed nets carry more load than global routing's estimate, and the antenna diodes add to it. With
# no margin, 2,090 pins broke the slew limit and 179 the capacitance limit at ss after routing (run 016).
export SLEW_MARGIN = 50
export CAP_MARGIN = 30
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/motril_acs/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/motril_acs/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/motril_acs/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/post_global_route.tcl

# SCAN
# Chains 0 to 3 run through the partitions and are wired in the RTL. The flow stitches 4 to 7.
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 4
export SCAN_DOMAINS = *u_corr_clock_mux* 3 *u_reg_clock_mux* 1
export SCAN_NO_CHAIN_END = *meta_q*
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
