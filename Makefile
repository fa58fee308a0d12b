# Motril-ACS build: views, cases, tests, flow and sign-off at both levels.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/handoff.mk

.PHONY: views views-built cases test bench-top bench-partition bench mutants early-partition early-top ci signoff release

# GENERATED FILES
views:
	$(PYTHON) macros/acs_digitizer/generate_views.py

cases:
	$(PYTHON) model/make_cases.py

# The digitizer's views built afresh, which sign-off compares with the committed ones.
views-built:
	$(PYTHON) macros/acs_digitizer/generate_views.py --out build/views/acs_digitizer

# TESTS
test:
	$(PYTHON) -m pytest -q tests -m "not routed"

test-routed:
	$(PYTHON) -m pytest -q tests -m routed

bench-top:
	signoff run signoff/motril_acs.toml --only lock,design,bench --out $(SIGNOFF_OUT)/motril_acs.bench

bench-partition:
	signoff run signoff/lag_partition.toml --only lock,design,bench --out $(SIGNOFF_OUT)/lag_partition.bench

bench: bench-top bench-partition

mutants:
	signoff run signoff/motril_acs.toml --only mutants,coverage --out $(SIGNOFF_OUT)/motril_acs.mutants
	signoff run signoff/lag_partition.toml --only mutants,coverage --out $(SIGNOFF_OUT)/lag_partition.mutants

# EARLY SIGN-OFF
early-partition:
	signoff run signoff/lag_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb \
	    --out $(SIGNOFF_OUT)/lag_partition.early

# Without a routed partition the placed partition's views stand in.
EARLY_PARTITION_VIEWS = $(if $(wildcard $(PARTITION_VIEWS)/lag_partition.lef),$(PARTITION_VIEWS),$(PARTITION_PLACED_VIEWS))

early-top:
	signoff run signoff/motril_acs.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/motril_acs.early \
	    -D partition_views=$(patsubst $(CURDIR)/%,%,$(EARLY_PARTITION_VIEWS))

ci:
	bash .ci/run

# OWN CHECKS
# What the sign-off command leaves to the project: flat timing across both levels, insertion delay,
# the capture bus's two stages, scan shift, a four-state simulation and the plan's utilizations.
CHECKS_OUT := build/checks
PARTITION_FINAL := build/signoff/lag_partition/layout/final.v
PARTITION_SPEF := build/signoff/lag_partition/parasitics/{corner}.spef
TOP_FINAL := build/signoff/motril_acs/layout/final.v
TOP_SPEF := build/signoff/motril_acs/parasitics/{corner}.spef

.PHONY: own-checks flat-timing clock-insertion capture-bus scan-shift four-state utilization test-routed

flat-timing:
	status=0; \
	for mode in func shift capture; do \
	    $(PYTHON) scripts/flat_sta.py timing --mode $$mode --top-netlist $(TOP_FINAL) --top-spef '$(TOP_SPEF)' \
	        --partition-netlist $(PARTITION_FINAL) --partition-spef '$(PARTITION_SPEF)' \
	        --out $(CHECKS_OUT)/flat || status=1; \
	done; \
	exit $$status

clock-insertion:
	$(PYTHON) scripts/flat_sta.py insertion --top-netlist $(TOP_FINAL) --top-spef '$(TOP_SPEF)' \
	    --partition-netlist $(PARTITION_FINAL) --partition-spef '$(PARTITION_SPEF)' --out $(CHECKS_OUT)/insertion

capture-bus:
	$(PYTHON) scripts/capture_bus_stages.py $(TOP_FINAL)

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --level lag_partition --netlist $(PARTITION_FINAL) --out $(CHECKS_OUT)/scan_partition
	$(PYTHON) scripts/scan_shift_sim.py --level motril_acs --netlist $(TOP_FINAL) \
	    --partition-netlist $(PARTITION_FINAL) --out $(CHECKS_OUT)/scan_top

four-state:
	$(PYTHON) scripts/four_state_sim.py --netlist $(TOP_FINAL) --partition-netlist $(PARTITION_FINAL) \
	    --out $(CHECKS_OUT)/four_state

utilization:
	openroad -python -exit scripts/utilization.py --odb $(PARTITION_RESULTS)/6_final.odb
	openroad -python -exit scripts/utilization.py --odb $(TOP_ECO_RESULTS)/6_final.odb

own-checks: test-routed flat-timing clock-insertion capture-bus scan-shift four-state utilization

# FULL BUILD AND SIGN-OFF
# Every level from its sources to GDS, a whole sign-off run at each level, then the project's own
# checks. It runs outside CI and takes hours. Each step runs even if an earlier one failed, and the
# target fails if any did.
signoff:
	status=0; \
	$(MAKE) partition-views || status=1; \
	signoff run signoff/lag_partition.toml || status=1; \
	$(MAKE) top-synth top-place top-final top-eco views-built || status=1; \
	signoff run signoff/motril_acs.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# RELEASE
# As make signoff, with the release bars at both levels and the hand-off views. Run it from a clean
# checkout with an empty build folder.
release:
	status=0; \
	$(MAKE) partition-views || status=1; \
	signoff run signoff/lag_partition.toml --release || status=1; \
	$(MAKE) top-synth top-place top-final top-eco views-built || status=1; \
	signoff run signoff/motril_acs.toml --release || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# LAYOUT PICTURES
# make picture ODB=... PNG=runs/NNN-name.png [LAYERS=1]: correction unit and register file, frame
# control, integrators and bank selects, capture bus, each in its own colour.
PICTURE_GROUPS ?= u_correction/* u_regs/* u_frame_control/* u_integ* u_bank_select* u_capture*
PICTURE_NETS ?= *clk_corr_trunk* *clk_corr_tap*
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ODB) PICTURE_OUT=$(abspath $(PNG)) PICTURE_RES=$(or $(RES),4) \
	    PICTURE_GROUPS="$(PICTURE_GROUPS)" PICTURE_NETS="$(PICTURE_NETS)" PICTURE_LAYERS=$(or $(LAYERS),0) \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(PNG).log 2>&1 || { tail $(PNG).log; exit 1; }
	rm -f $(PNG).log
