# ============================================================================
# Makefile : Exedra-LLR build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
DESIGN       := exedra_llr
THREADS      ?= 4

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all help

all: help

help:
	@echo "make test      bench, design and lock checks (the CI test command)"
	@echo "make model     protocol models (rumur)"
	@echo "make synth     ORFS synthesis"
	@echo "make place     floorplan, power grid, scan and placement"
	@echo "make signoff   the whole flow to GDS and sign-off"

-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include flow/images.mk
-include flow/handoff.mk
-include scripts/checks.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff

# The whole flow to GDS, the sign-off command with its record, and the
# project's own checks on the final netlist. Every step runs, and the
# target fails if any of them failed. The hand-off views are built first,
# because sign-off compares the committed ones with them. RELEASE=1 adds
# the release bars to the sign-off run.
RELEASE ?=
signoff: gds
	status=0; \
	$(MAKE) handoff-views || status=1; \
	signoff run signoff/exedra_llr.toml -j $(THREADS) $(if $(RELEASE),--release) --record || status=1; \
	$(MAKE) check-reset-x || status=1; \
	$(MAKE) check-occ NETLIST=$(BUILD)/flow/6_final.v || status=1; \
	$(MAKE) check-scan NETLIST=$(BUILD)/flow/6_final.v || status=1; \
	openroad -python -exit scripts/check_floorplan.py --floorplan $(BUILD)/flow/2_1_floorplan.odb \
	  --placed $(BUILD)/flow/6_final.odb --settings flow/config.mk || status=1; \
	$(MAKE) $(BUILD)/flow/check_clocks_routed.ok || status=1; \
	$(MAKE) $(BUILD)/flow/check_scan_enable.ok || status=1; \
	exit $$status
