# Baddeck-PG build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/baddeck_pg.toml
UNITS := host_link host_ctrl cmd_buffer sequencer tx_lane rx_lane reorder_buffer beat_checker fail_log clock_reset

.PHONY: help lint unit model model-test bench ci ci-function ci-flow ci-early ci-floorplan signoff measure

help:
	@echo "make ci          the checks that CI runs (README)"
	@echo "make bench       sign-off lock, design and bench on the RTL"
	@echo "make unit        unit testbenches"
	@echo "make model-test  reference model tests"
	@echo "make model       Murphi models of the tag protocol (outside CI)"
	@echo "make synth floorplan place   flow through global placement"
	@echo "make gds         the whole flow to the final GDS"
	@echo "make views       hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode"
	@echo "make signoff     the whole flow, the sign-off run and the own measurements (outside CI)"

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

# Full sign-off (outside CI)
# A recorded run of every check but drc writes runs/signoff.csv. The release
# run then judges every check, drc with the kit's main rules included, against
# that record, while the project's own measurements run on the recorded run's
# parasitics. The sign-off command takes no --record at a release. A failure
# of one run does not stop the others.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_RELEASE_OUT := build/signoff/release
SIGNOFF_RECORDED := lock design bench coverage mutants gatesim size equiv rtl structure crossings frozen \
  placement macros grid routing antenna power ir lvs corners parasitics slack clocks electrical sdc \
  constrained exceptions rebuilt levels goals faults record
comma := ,
empty :=
space := $(empty) $(empty)

signoff: gds
	mkdir -p build/measure
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j 8 --only $(subst $(space),$(comma),$(strip $(SIGNOFF_RECORDED))) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) measure > build/measure/signoff_measure.log 2>&1 & measure=$$!; \
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(SIGNOFF_RELEASE_OUT) || status=1; \
	wait $$measure || status=1; \
	cat build/measure/signoff_measure.log; \
	exit $$status

# Own measurements of the final layout
# Clock insertion and skews and the lane tables at both corners, on the
# parasitics that the sign-off run extracted; the core's shape; a scan shift
# through every chain; the four-state reset simulation of the final netlist;
# the kit's antenna deck made strict, for the SRAM nets that check_antennas
# cannot see. The pad order and the timing tables are written into doc/,
# labelled with MEASURE_RUN (for example MEASURE_RUN="run 10").
MEASURE_DB := build/flow/final.odb
MEASURE_GDS := build/flow/final.gds
MEASURE_OUT := build/measure/final

measure:
	mkdir -p $(MEASURE_OUT)
	status=0; \
	for corner in slow fast; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	  for script in clock_insertion lane_tables port_timing; do \
	    MEASURE_DB=$(MEASURE_DB) MEASURE_SPEF=$$spef MEASURE_CORNER=$$corner MEASURE_OUT=$(MEASURE_OUT) \
	      openroad -no_init -exit scripts/measure/$$script.tcl > $(MEASURE_OUT)/$${script}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(MEASURE_OUT)/$${script}_$$corner.log; \
	  done; \
	done; \
	scripts/measure/timing_tables.py $(MEASURE_OUT) "$(or $(MEASURE_RUN),$(notdir $(MEASURE_OUT)))" || status=1; \
	MEASURE_DB=$(MEASURE_DB) MEASURE_OUT=$(MEASURE_OUT) openroad -no_init -exit scripts/measure/pad_order.tcl > $(MEASURE_OUT)/pad_order.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(MEASURE_OUT)/pad_order.log; \
	scripts/measure/pad_table.py $(MEASURE_OUT)/pad_order.csv "$(or $(MEASURE_RUN),$(notdir $(MEASURE_OUT)))" || status=1; \
	MEASURE_DB=$(MEASURE_DB) openroad -no_init -exit scripts/measure/core_shape.tcl > $(MEASURE_OUT)/core_shape.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(MEASURE_OUT)/core_shape.log; \
	MEASURE_DB=$(MEASURE_DB) openroad -no_init -exit scripts/measure/signal_layers.tcl > $(MEASURE_OUT)/signal_layers.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(MEASURE_OUT)/signal_layers.log; \
	scripts/scan_shift_sim.sh $(MEASURE_DB) || status=1; \
	scripts/measure/reset_x_sim.sh build/flow/results/ihp-sg13g2/baddeck_pg/base/6_final.v || status=1; \
	THREADS=4 scripts/measure/strict_antenna.sh $(MEASURE_GDS) baddeck_pg $(MEASURE_OUT)/antenna || status=1; \
	echo "measure: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status
