# Baddeck-PG build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/baddeck_pg.toml
UNITS := host_link host_ctrl cmd_buffer sequencer tx_lane rx_lane reorder_buffer beat_checker fail_log clock_reset

.PHONY: help lint unit model model-test bench ci ci-function ci-flow ci-early ci-floorplan

help:
	@echo "make ci          the checks that CI runs (README)"
	@echo "make bench       sign-off lock, design and bench on the RTL"
	@echo "make unit        unit testbenches"
	@echo "make model-test  reference model tests"
	@echo "make model       Murphi models of the tag protocol (outside CI)"
	@echo "make synth floorplan place   flow through global placement"

include flow/flow.mk

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal -f tests/sim_models.f -y rtl +libext+.sv --top-module baddeck_pg rtl/baddeck_pg.sv

# Unit testbenches
unit:
	@for unit in $(UNITS); do tests/unit/run.sh $$unit || exit 1; done

# Reference model
model-test:
	tests/model/run.sh

# Tag protocol models
model:
	$(MAKE) -C model model

# Chip testbench under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Continuous integration
ci: ci-function model-test ci-flow ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

ci-flow: place

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.odb --out build/signoff/early

ci-floorplan: place
	scripts/check_floorplan.sh build/flow/placed.odb
