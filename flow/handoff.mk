# SOURCES
# Each level's ORFS work folder gives its GDS and the database for its LEF, the top's from its ECO.
# Its sign-off folder gives the netlist with scan and the extracted parasitics of each corner, from
# which the Liberty is written.
PARTITION_FLOW ?= build/flow/lag_partition
PARTITION_SIGNOFF ?= build/signoff/lag_partition
TOP_FLOW ?= build/flow/motril_acs
TOP_SIGNOFF ?= build/signoff/motril_acs
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
FLAT_REPORTS ?= build/flat_reports
HANDOFF_THREADS ?= 3

HANDOFF_STA = sta -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_OPENROAD = openroad -threads $(HANDOFF_THREADS) -no_splash -exit

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIBERTY_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBERTY := $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

.PHONY: handoff handoff-partition handoff-top handoff-digitizer flat-reports

# LIBERTY
# $(1) level, $(2) its SDC mode, $(3) SDC, $(4) sign-off folder, $(5) macro Liberty files. Each corner
# is written in an sta session of its own: with several corners loaded, write_timing_model gives the
# fast view the slow clock-to-output. The model is timed in sta from the sign-off netlist, because
# OpenROAD does not find the clock nets under kept modules (names with a slash) in the sign-off SPEF.
handoff_liberty = for corner in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    $(call logged,HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$$corner HANDOFF_MODE=$(2) HANDOFF_SDC=$(3) \
	        HANDOFF_NETLIST=$(4)/layout/final.v HANDOFF_SPEF=$(4)/parasitics/$$corner.spef \
	        HANDOFF_LIBERTY_FILES="$(CELL_LIBERTY_DIR)/sky130_fd_sc_hd__$$corner.lib $(5)" \
	        HANDOFF_LIBERTY=$(HANDOFF_WORK)/$(1)/$(1)_$$corner.lib \
	        $(HANDOFF_STA) scripts/handoff_liberty.tcl,$(HANDOFF_WORK)/$(1)/liberty_$$corner.log); \
	    echo "$(1) Liberty $$corner: $$(($$(date +%s) - start)) s"; \
	done

# $(1) level, $(2) ORFS work folder, $(3) flow variant
handoff_lef = start=$$(date +%s); \
	$(call logged,HANDOFF_ODB=$(2)/results/sky130hd/$(1)/$(3)/6_final.odb HANDOFF_LEF=$(HANDOFF_WORK)/$(1)/$(1).lef \
	    $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl,$(HANDOFF_WORK)/$(1)/lef.log); \
	echo "$(1) LEF: $$(($$(date +%s) - start)) s"

# $(1) level, $(2) ORFS work folder, $(3) sign-off folder, $(4) flow variant
handoff_layout = cp $(2)/results/sky130hd/$(1)/$(4)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds && \
	cp $(3)/layout/final.v $(HANDOFF_OUT)/$(1)/$(1).v && \
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(3)/parasitics/$$corner.spef $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef || exit 1; \
	    cp $(HANDOFF_WORK)/$(1)/$(1)_$$corner.lib $(HANDOFF_OUT)/$(1)/ || exit 1; \
	done

# PARTITION
# The partition's model is written in the SDC's own flow mode, which leaves scan_en free and the
# clock port undriven, as for the views the top is built from. Its LEF gets the same antenna gate
# area on every input as those views.
handoff-partition:
	rm -rf $(HANDOFF_OUT)/lag_partition $(HANDOFF_WORK)/lag_partition
	mkdir -p $(HANDOFF_OUT)/lag_partition $(HANDOFF_WORK)/lag_partition
	$(call handoff_liberty,lag_partition,flow,constraints/lag_partition.sdc,$(PARTITION_SIGNOFF))
	$(call handoff_lef,lag_partition,$(PARTITION_FLOW),base)
	$(PARTITION_LEF_WITH_ANTENNA) $(HANDOFF_WORK)/lag_partition/lag_partition.lef \
	    > $(HANDOFF_OUT)/lag_partition/lag_partition.lef
	$(call handoff_layout,lag_partition,$(PARTITION_FLOW),$(PARTITION_SIGNOFF),base)
	cp constraints/lag_partition.sdc $(HANDOFF_OUT)/lag_partition/

# TOP
# The top's model is the functional mode, timed with the hand-off partition model of the same corner.
# The test modes go out as their SDCs.
TOP_MACRO_LIBERTY = macros/acs_digitizer/acs_digitizer_$$corner.lib $(SRAM_LIBERTY) \
                    $(HANDOFF_OUT)/lag_partition/lag_partition_$$corner.lib

handoff-top: handoff-partition
	rm -rf $(HANDOFF_OUT)/motril_acs $(HANDOFF_WORK)/motril_acs
	mkdir -p $(HANDOFF_OUT)/motril_acs $(HANDOFF_WORK)/motril_acs
	$(call handoff_liberty,motril_acs,func,constraints/motril_acs.func.sdc,$(TOP_SIGNOFF),$(TOP_MACRO_LIBERTY))
	$(call handoff_lef,motril_acs,$(TOP_FLOW),eco)
	cp $(HANDOFF_WORK)/motril_acs/motril_acs.lef $(HANDOFF_OUT)/motril_acs/
	$(call handoff_layout,motril_acs,$(TOP_FLOW),$(TOP_SIGNOFF),eco)
	cp constraints/motril_acs.func.sdc constraints/motril_acs.shift.sdc constraints/motril_acs.capture.sdc \
	    $(HANDOFF_OUT)/motril_acs/

# DIGITIZER
DIGITIZER_VIEWS := acs_digitizer.lef $(HANDOFF_CORNERS:%=acs_digitizer_%.lib) acs_digitizer_model.sv \
                   acs_digitizer_current.json

# The copies are held to the specified figures by the view tests. The Verilator run of the model is
# left to make test, since it compiles with four jobs.
handoff-digitizer:
	rm -rf $(HANDOFF_OUT)/acs_digitizer
	mkdir -p $(HANDOFF_OUT)/acs_digitizer
	cp $(addprefix macros/acs_digitizer/,$(DIGITIZER_VIEWS)) $(HANDOFF_OUT)/acs_digitizer/
	DIGITIZER_VIEWS=$(abspath $(HANDOFF_OUT)/acs_digitizer) $(PYTHON) -m pytest -q \
	    tests/test_digitizer_views.py tests/test_digitizer_sta.py -k "not verilator"

# HAND-OFF
CORNER_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)
level_views = $(foreach view,.gds .lef .v $(CORNER_VIEWS),$(1)/$(1)$(view))
HANDOFF_FILES = $(call level_views,lag_partition) lag_partition/lag_partition.sdc \
                $(call level_views,motril_acs) $(foreach mode,func shift capture,motril_acs/motril_acs.$(mode).sdc) \
                $(addprefix acs_digitizer/,$(DIGITIZER_VIEWS))

handoff: handoff-partition handoff-top handoff-digitizer
	@status=0; \
	printf '%-44s %12s\n' "$(HANDOFF_OUT)" bytes; \
	for file in $(HANDOFF_FILES); do \
	    if [ -s $(HANDOFF_OUT)/$$file ]; then \
	        printf '%-44s %12d\n' $$file $$(stat -c %s $(HANDOFF_OUT)/$$file); \
	    else \
	        printf '%-44s %12s\n' $$file $$([ -e $(HANDOFF_OUT)/$$file ] && echo EMPTY || echo MISSING); \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# FLAT TIMING REPORTS
# Every mode at ss and ff, and the insertion delay from clk_out in the functional mode. The target
# fails on a session that stops or leaves out a section. The timing verdicts are printed and are
# judged by flat-timing and clock-insertion.
FLAT_INPUTS = --top-netlist $(TOP_SIGNOFF)/layout/final.v --top-spef '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
              --partition-netlist $(PARTITION_SIGNOFF)/layout/final.v \
              --partition-spef '$(PARTITION_SIGNOFF)/parasitics/{corner}.spef'

flat-reports:
	rm -rf $(FLAT_REPORTS)
	status=0; \
	for mode in func shift capture; do \
	    $(PYTHON) scripts/flat_sta.py timing --report --mode $$mode $(FLAT_INPUTS) --out $(FLAT_REPORTS) || status=1; \
	done; \
	$(PYTHON) scripts/flat_sta.py insertion --report $(FLAT_INPUTS) --out $(FLAT_REPORTS) || status=1; \
	exit $$status
