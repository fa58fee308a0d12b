FLOW_MK := $(lastword $(MAKEFILE_LIST))
PROJECT_ROOT := $(abspath $(dir $(FLOW_MK))..)
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
FLOW_CORES ?= 4
FLOW_PYTHON ?= python3

# Make judges a stage by the dates of its inputs, and a fresh checkout dates every file anew. Files
# unchanged since the last build get their dates back first, so only stages whose inputs changed
# run again.
FILE_DATES := $(shell $(FLOW_PYTHON) $(PROJECT_ROOT)/scripts/file_dates.py $(PROJECT_ROOT) $(FLOW_BUILD)/file_dates.json 2>&1 || echo failed)
ifneq ($(filter failed,$(FILE_DATES)),)
$(error file_dates.py failed: $(FILE_DATES))
endif

# Runs a command with its output in a log, and shows the end of the log when it fails.
logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "FAILED: see $(2)"; exit 1; }

# Copies a view only where its content changed, so the top does not take a view written again with
# the same content as new.
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# PARTITION
PARTITION_CONFIG := $(PROJECT_ROOT)/flow/lag_partition/config.mk
PARTITION_WORK := $(FLOW_BUILD)/lag_partition
PARTITION_RESULTS := $(PARTITION_WORK)/results/sky130hd/lag_partition/base
PARTITION_VIEWS := $(PARTITION_WORK)/views
PARTITION_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
                 WORK_HOME=$(PARTITION_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: partition-synth partition-floorplan-plan partition-place partition-check partition-timing \
        partition-cts partition-grt partition-route partition-final partition-views partition-placed-views \
        partition-clean

partition-synth:
	mkdir -p $(PARTITION_WORK)
	$(call logged,$(PARTITION_ORFS) synth,$(PARTITION_WORK)/synth.log)

# Rewrites flow/lag_partition/floorplan.mk from the synthesized netlist. Run it after an RTL change
# that moves the cell area, and commit the result.
partition-floorplan-plan: partition-synth
	$(FLOW_PYTHON) $(PROJECT_ROOT)/flow/floorplan/partition_floorplan.py \
	    --netlist $(PARTITION_RESULTS)/1_2_yosys.v \
	    --output $(PROJECT_ROOT)/flow/lag_partition/floorplan.mk

partition-place:
	mkdir -p $(PARTITION_WORK)
	$(call logged,$(PARTITION_ORFS) $(PARTITION_RESULTS)/3_3_place_gp.odb,$(PARTITION_WORK)/place.log)
	$(MAKE) -f $(FLOW_MK) partition-check

partition-check:
	openroad -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py --level lag_partition \
	    --config $(PARTITION_CONFIG) --odb $(PARTITION_RESULTS)/3_3_place_gp.odb \
	    --netlist $(PARTITION_RESULTS)/1_2_yosys.v

# Worst paths of a stage at both corners: STAGE (default 3_3_place_gp), MODE (default func) and
# TIMING_PROPAGATED=1 once the tree is built.
partition-timing:
	$(call logged,$(PARTITION_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl \
	    TIMING_ODB=$(PARTITION_RESULTS)/$(or $(STAGE),3_3_place_gp).odb ACS_SDC_MODE=$(or $(MODE),func) \
	    TIMING_PROPAGATED=$(or $(TIMING_PROPAGATED),0),$(PARTITION_WORK)/timing_$(or $(STAGE),3_3_place_gp)_$(or $(MODE),func).log)

partition-cts:
	mkdir -p $(PARTITION_WORK)
	$(call logged,$(PARTITION_ORFS) cts,$(PARTITION_WORK)/cts.log)

partition-grt:
	mkdir -p $(PARTITION_WORK)
	$(call logged,$(PARTITION_ORFS) grt,$(PARTITION_WORK)/grt.log)

partition-route:
	mkdir -p $(PARTITION_WORK)
	$(call logged,$(PARTITION_ORFS) route,$(PARTITION_WORK)/route.log)

partition-final:
	mkdir -p $(PARTITION_WORK)
	$(call logged,$(PARTITION_ORFS) finish,$(PARTITION_WORK)/final.log)

# The abstract LEF has no antenna values, so the top's antenna repair would not see the gates behind
# the partition's inputs. Each input gets the gate area that the SRAM views get.
PARTITION_LEF_WITH_ANTENNA = sed -e '/DIRECTION INPUT ;/a\    ANTENNAGATEAREA 0.06 ;'

# Each corner's view is written in a session of its own. With several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top. The views come from the finished
# database, which is built first where it is missing or stale.
partition-views: partition-final
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow typical fast; do \
	    $(call logged,$(PARTITION_ORFS) do-generate_abstract CORNERS=$$corner \
	        TYPICAL_LIB_FILES=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib,$(PARTITION_WORK)/views_$$corner.log); \
	    $(call copy_changed,$(PARTITION_RESULTS)/lag_partition_$$corner.lib,$(PARTITION_VIEWS)/lag_partition_$$corner.lib) || exit 1; \
	done
	$(call copy_changed,$(PARTITION_RESULTS)/6_final.gds,$(PARTITION_VIEWS)/6_final.gds)
	$(PARTITION_LEF_WITH_ANTENNA) $(PARTITION_RESULTS)/lag_partition.lef > $(PARTITION_WORK)/lag_partition.lef
	$(call copy_changed,$(PARTITION_WORK)/lag_partition.lef,$(PARTITION_VIEWS)/lag_partition.lef)

# Views of the placed partition, for a top that starts before the partition is routed (CI). Its
# timing is then an estimate with ideal clocks and placement parasitics.
PARTITION_PLACED_VIEWS := $(PARTITION_WORK)/views_placed

partition-placed-views:
	test -f $(PARTITION_RESULTS)/3_3_place_gp.odb
	mkdir -p $(PARTITION_PLACED_VIEWS)
	for corner in slow typical fast; do \
	    $(call logged,$(PARTITION_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_3_place_gp CORNERS=$$corner \
	        TYPICAL_LIB_FILES=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib,$(PARTITION_WORK)/views_placed_$$corner.log); \
	    cp $(PARTITION_RESULTS)/lag_partition_$$corner.lib $(PARTITION_PLACED_VIEWS)/ || exit 1; \
	done
	$(PARTITION_LEF_WITH_ANTENNA) $(PARTITION_RESULTS)/lag_partition.lef > $(PARTITION_PLACED_VIEWS)/lag_partition.lef

partition-clean:
	rm -rf $(PARTITION_WORK)

# TOP
TOP_CONFIG := $(PROJECT_ROOT)/flow/motril_acs/config.mk
TOP_WORK := $(FLOW_BUILD)/motril_acs
TOP_RESULTS := $(TOP_WORK)/results/sky130hd/motril_acs/base
MACRO_VIEWS := $(FLOW_BUILD)/macros
SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# The top is the large job and gets twice the partition's threads.
TOP_CORES ?= 8
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           NUM_CORES=$(TOP_CORES) MACRO_VIEWS=$(MACRO_VIEWS) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS)

# The top takes the routed partition's views, or those of the placed partition while it has none.
TOP_PARTITION_VIEWS = $(if $(wildcard $(PARTITION_VIEWS)/lag_partition.lef),$(PARTITION_VIEWS),$(PARTITION_PLACED_VIEWS))

.PHONY: macro-views top-synth top-floorplan-plan top-place top-check top-cts top-grt top-route top-final top-eco \
        top-timing top-clean

# Run-time copies of the SRAM views. The LEF gets antenna gate area on every input, which the kit's
# LEF lacks, and the Liberty loses its 0.04 ns input slew limit, which stops repair at the slow corner.
macro-views: $(MACRO_VIEWS)/$(SRAM_NAME).lef $(MACRO_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

$(MACRO_VIEWS)/$(SRAM_NAME).lef: $(SRAM_KIT)/lef/$(SRAM_NAME).lef
	mkdir -p $(MACRO_VIEWS)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(MACRO_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(MACRO_VIEWS)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

top-synth: macro-views $(if $(wildcard $(PARTITION_VIEWS)/lag_partition.lef),,partition-placed-views)
	mkdir -p $(TOP_WORK)
	$(call logged,$(TOP_ORFS) synth,$(TOP_WORK)/synth.log)

# Rewrites flow/motril_acs/floorplan.mk and floorplan.tcl from the partition outline and the
# synthesized top. Commit the result.
top-floorplan-plan: top-synth
	$(FLOW_PYTHON) $(PROJECT_ROOT)/flow/floorplan/top_floorplan.py --netlist $(TOP_RESULTS)/1_2_yosys.v

# The top is judged once placement has repaired and legalized it, at 3_place.
top-place: macro-views
	mkdir -p $(TOP_WORK)
	$(call logged,$(TOP_ORFS) $(TOP_RESULTS)/3_place.odb,$(TOP_WORK)/place.log)
	$(MAKE) -f $(FLOW_MK) top-check

top-check:
	openroad -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py --level motril_acs \
	    --config $(TOP_CONFIG) --odb $(TOP_RESULTS)/3_place.odb --netlist $(TOP_RESULTS)/1_2_yosys.v

top-cts:
	mkdir -p $(TOP_WORK)
	$(call logged,$(TOP_ORFS) cts,$(TOP_WORK)/cts.log)

top-grt:
	mkdir -p $(TOP_WORK)
	$(call logged,$(TOP_ORFS) grt,$(TOP_WORK)/grt.log)

top-route:
	mkdir -p $(TOP_WORK)
	$(call logged,$(TOP_ORFS) route,$(TOP_WORK)/route.log)

top-final:
	mkdir -p $(TOP_WORK)
	$(call logged,$(TOP_ORFS) finish,$(TOP_WORK)/final.log)

# ECO on the routed top, in a flow variant of its own: extraction of the start, the structure step
# (moves and clock pins, routed and extracted again), repair from those parasitics with incremental
# routing of the touched nets, extraction at three corners and the last targeted fixes (eco_fix.tcl,
# run again while its detailed routing stops on a pin without access, which it lists), then the
# flow's own final report and GDS. Each step writes its own database, so a build that stops
# restarts at the first step whose inputs have changed.
TOP_ECO_RESULTS := $(TOP_WORK)/results/sky130hd/motril_acs/eco
TOP_ECO_SCRIPTS := $(PROJECT_ROOT)/flow/motril_acs
TOP_ECO_COMMON := $(TOP_ECO_SCRIPTS)/eco_parasitics.tcl $(TOP_ECO_SCRIPTS)/eco_clock_pins.tcl \
                  $(TOP_ECO_SCRIPTS)/clock_balance.tcl $(PROJECT_ROOT)/flow/common/fanout_tree.tcl
TOP_ECO_RUN = $(TOP_ORFS) FLOW_VARIANT=eco $(2) run RUN_SCRIPT=$(TOP_ECO_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# A step that stops with FLW-1062 has listed a pin without access and runs again (eco_access.tcl).
TOP_ECO_RETRIED = rm -f $(TOP_ECO_RESULTS)/$(3); \
	for attempt in 1 2 3 4 5 6; do \
	    $(call TOP_ECO_RUN,$(1),$(2)) > $(TOP_WORK)/$(1).log 2>&1 && break; \
	    if [ $$attempt -lt 6 ] && grep -q "FLW-1062" $(TOP_WORK)/$(1).log; then continue; fi; \
	    tail -n 40 $(TOP_WORK)/$(1).log; echo "FAILED: see $(TOP_WORK)/$(1).log"; exit 1; \
	done

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/eco_named.odb: $(TOP_RESULTS)/6_final.odb $(TOP_ECO_SCRIPTS)/eco_extract.tcl $(TOP_ECO_COMMON)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/
	$(call logged,$(call TOP_ECO_RUN,eco_extract),$(TOP_WORK)/eco_extract.log)

$(TOP_ECO_RESULTS)/eco_structure.odb: $(TOP_ECO_RESULTS)/eco_named.odb $(TOP_ECO_SCRIPTS)/eco_structure.tcl \
                                      $(TOP_ECO_SCRIPTS)/eco_access.tcl
	$(call TOP_ECO_RETRIED,eco_structure,,eco_structure_access.txt)

$(TOP_ECO_RESULTS)/eco_repair.odb: $(TOP_ECO_RESULTS)/eco_structure.odb $(TOP_ECO_SCRIPTS)/eco.tcl $(TOP_ECO_SCRIPTS)/eco_access.tcl
	$(call TOP_ECO_RETRIED,eco,,eco_repair_access.txt)

$(TOP_ECO_RESULTS)/eco_repair_typical.spef: $(TOP_ECO_RESULTS)/eco_repair.odb $(TOP_ECO_SCRIPTS)/eco_fix_extract.tcl
	$(call logged,$(call TOP_ECO_RUN,eco_fix_extract,CORNERS="slow typical fast"),$(TOP_WORK)/eco_fix_extract.log)

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/eco_repair_typical.spef $(TOP_ECO_SCRIPTS)/eco_fix.tcl \
                                 $(TOP_ECO_SCRIPTS)/eco_access.tcl
	$(call TOP_ECO_RETRIED,eco_fix,CORNERS="slow typical fast",eco_fix_access.txt)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(call logged,$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds,$(TOP_WORK)/eco_final.log)

# Worst paths of a stage at both corners, as partition-timing.
top-timing:
	$(call logged,$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl \
	    TIMING_ODB=$(TOP_RESULTS)/$(or $(STAGE),3_place).odb ACS_SDC_FILE=$(PROJECT_ROOT)/constraints/motril_acs.$(or $(MODE),func).sdc \
	    TIMING_PROPAGATED=$(or $(TIMING_PROPAGATED),0),$(TOP_WORK)/timing_$(or $(STAGE),3_place)_$(or $(MODE),func).log)

top-clean:
	rm -rf $(TOP_WORK)
