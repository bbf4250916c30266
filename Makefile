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
-include scripts/checks.mk
