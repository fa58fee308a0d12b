# Motril-ACS build: views, cases, tests, flow and sign-off at both levels.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_OUT := build/signoff

include flow/flow.mk

.PHONY: views cases test bench-top bench-partition bench mutants early-partition early-top ci signoff

# GENERATED FILES
views:
	$(PYTHON) macros/acs_digitizer/generate_views.py

cases:
	$(PYTHON) model/make_cases.py

# TESTS
test:
	$(PYTHON) -m pytest -q tests

bench-top:
	signoff run signoff/motril_acs.toml --only lock,design,bench --out $(SIGNOFF_OUT)/motril_acs.bench

bench-partition:
	signoff run signoff/lag_partition.toml --only lock,design,bench --out $(SIGNOFF_OUT)/lag_partition.bench

bench: bench-top bench-partition

mutants:
	signoff run signoff/motril_acs.toml --only mutants --out $(SIGNOFF_OUT)/motril_acs.mutants

# EARLY SIGN-OFF
early-partition:
	signoff run signoff/lag_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb \
	    --out $(SIGNOFF_OUT)/lag_partition.early

early-top:
	signoff run signoff/motril_acs.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/motril_acs.early

ci:
	bash .ci/run
