# Flow through global placement, on OpenROAD-flow-scripts

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

FLOW_WORK ?= build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/baddeck_pg/base
# Threads
# Results repeat exactly only at a fixed thread count, so it is pinned:
# eight for every stage, twelve for detailed routing and the ECO's reroute.
FLOW_CORES ?= 8
FLOW_ROUTE_CORES ?= 12
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) "FLOW_RTL=$(abspath $(FLOW_RTL))"

FLOW_SDC := constraints/baddeck_pg_func.sdc constraints/baddeck_pg_shift.sdc

FLOW_SYNTH_INPUTS = $(FLOW_RTL) flow/config.mk flow/synth.mk $(FLOW_SDC)
FLOW_FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc \
  flow/floorplan.mk flow/keep.tcl flow/outline.tcl flow/ring.tcl flow/pads.tcl flow/tracks.tcl \
  flow/scan.tcl flow/macros.tcl flow/pin_cells.tcl flow/rows.tcl flow/pdn.tcl
FLOW_PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb flow/place.mk flow/parasitics.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan place resize timing place-pictures flow-clean flow-force

synth: $(FLOW_WORK)/synth.checked
floorplan: $(FLOW_WORK)/floorplan.checked
place: $(FLOW_WORK)/place.checked
resize: $(FLOW_WORK)/resize.done
timing: $(FLOW_WORK)/timing.done

# Content hashes
# A stage runs again only when the content of its inputs changes, not their
# dates. Its hash file is rewritten only when the sha256 of its inputs
# differs, and the stage's stamp depends on that file. Each stage also hashes
# the previous stage's result, so a change restarts the flow where it enters.
define flow_hash
$(FLOW_WORK)/$(1).hash: $(2) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call flow_hash,synth,,$$(FLOW_SYNTH_INPUTS)))
$(eval $(call flow_hash,floorplan,$(FLOW_WORK)/synth.checked,$$(FLOW_FLOORPLAN_INPUTS)))
$(eval $(call flow_hash,place,$(FLOW_WORK)/floorplan.checked,$$(FLOW_PLACE_INPUTS)))

# Stages
$(FLOW_WORK)/synth.done: $(FLOW_WORK)/synth.hash
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v
	touch $@

$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/floorplan.hash
	$(FLOW_ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/floorplan.odb
	touch $@

$(FLOW_WORK)/place.done: $(FLOW_WORK)/place.hash
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/placed.odb
	touch $@

# Design repair, detailed placement and setup repair, for timing judged
# before the clock tree
FLOW_RESIZE_INPUTS = $(FLOW_WORK)/placed.odb flow/place.mk flow/test_pins_free.tcl flow/test_pins_held.tcl
$(eval $(call flow_hash,resize,$(FLOW_WORK)/place.checked,$$(FLOW_RESIZE_INPUTS)))

$(FLOW_WORK)/resize.done: $(FLOW_WORK)/resize.hash
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_WORK)/resized.odb
	touch $@

FLOW_TIMING_INPUTS = $(FLOW_WORK)/resized.odb flow/report_timing.tcl $(FLOW_SDC)
$(eval $(call flow_hash,timing,$(FLOW_WORK)/resize.done,$$(FLOW_TIMING_INPUTS)))

$(FLOW_WORK)/timing.done: $(FLOW_WORK)/timing.hash
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_placed \
	  TIMING_DB=$(CURDIR)/$(FLOW_WORK)/resized.odb TIMING_REPORT=$(CURDIR)/$(FLOW_WORK)/timing_placed.rpt \
	  TIMING_SDC=$(CURDIR)/constraints/baddeck_pg_func.sdc
	touch $@

# Clock tree, routing and finishing
# These stages read flow/backend.mk, which adds the clock tree and routing
# settings to those of the stages before.
FLOW_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) "FLOW_RTL=$(abspath $(FLOW_RTL))"

FLOW_BACKEND_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_ROUTE_CORES) "FLOW_RTL=$(abspath $(FLOW_RTL))"

.PHONY: cts grt route eco finish gds

cts: $(FLOW_WORK)/cts.done
grt: $(FLOW_WORK)/grt.done
route: $(FLOW_WORK)/route.done
eco: $(FLOW_WORK)/eco.done
finish: $(FLOW_WORK)/finish.done
gds: $(FLOW_WORK)/gds.done

FLOW_CTS_INPUTS = $(FLOW_WORK)/resized.odb flow/backend.mk flow/cts.mk flow/clock_gates.tcl flow/clock_fanout.tcl flow/cts_post.tcl flow/clock_common.tcl flow/cts_finish.tcl $(FLOW_SDC)
$(eval $(call flow_hash,cts,$(FLOW_WORK)/resize.done,$$(FLOW_CTS_INPUTS)))

# The clock tree starts from the database repaired after placement.
$(FLOW_WORK)/cts.done: $(FLOW_WORK)/cts.hash
	cp $(FLOW_WORK)/resized.odb $(FLOW_RESULTS)/3_place.odb
	$(FLOW_BACKEND) do-4_1_cts
	$(FLOW_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/cts_finish.tcl RUN_LOG_NAME_STEM=4_2_cts_post
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/cts.odb
	touch $@

FLOW_GRT_INPUTS = $(FLOW_WORK)/cts.odb flow/route.mk flow/fastroute.tcl flow/grt_pre.tcl flow/clock_fanout.tcl flow/macro_antenna.tcl \
  flow/grt_post.tcl flow/grt_gate.tcl flow/electrical_misses.tcl flow/test_pins_free.tcl flow/test_pins_held.tcl
$(eval $(call flow_hash,grt,$(FLOW_WORK)/cts.done,$$(FLOW_GRT_INPUTS)))

# Detailed routing waits for a global route that passes its gate
# (flow/grt_gate.tcl). GRT_GATE=0 lets a failed gate through, for a run
# whose record says so.
GRT_GATE ?= 1

$(FLOW_WORK)/grt.done: $(FLOW_WORK)/grt.hash
	$(FLOW_BACKEND) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/grt.odb
	cp $(FLOW_WORK)/reports/ihp-sg13g2/baddeck_pg/base/grt_gate.rpt $(FLOW_WORK)/grt_gate.rpt
	grep -q "^grt gate: PASS" $(FLOW_WORK)/grt_gate.rpt || [ "$(GRT_GATE)" = 0 ]
	touch $@

FLOW_ROUTE_INPUTS = $(FLOW_WORK)/grt.odb flow/route.mk flow/route_pre.tcl
$(eval $(call flow_hash,route,$(FLOW_WORK)/grt.done,$$(FLOW_ROUTE_INPUTS)))

$(FLOW_WORK)/route.done: $(FLOW_WORK)/route.hash
	$(FLOW_BACKEND_ROUTE) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_pre.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/routed.odb
	touch $@

# Clock and timing ECO on the routed database
# It starts from the routed copy each time and leaves its result where the
# finishing steps read it. With ECO=0 the routed database goes on unchanged,
# which is how runs 8 and 9 were finished.
# Each round starts from the last one's database, extracted again, so a
# round repairs and balances on the wires that the one before routed. In run
# 15, one round left a clock-gate enable at -0.050 ns whose rerouted net its
# estimate had read at +0.040. In run 16's first build, a second round took
# it to +0.03 and core_clk's skew from 0.762 to 0.673 ns, but its own edits
# left two endpoints at -0.01 (the flow's extraction at slow). Run 16 ended
# at a core_clk skew of 0.650 ns after two rounds that edit the clock; a
# third, with the window placed where the pins are, took the same tree to
# 0.542 (runs/run18.rst). So there are four rounds, and the last of them
# leaves the clock alone (ECO_CLOCK_ROUNDS counts the rounds that edit it;
# see flow/eco.tcl).
# The last round also trims the transmit lanes (ECO_TRIM, flow/lane_trim.tcl):
# each choice of their cells is timed first at each corner, in a session of
# its own, on that round's extracted wires.
ECO ?= 1
ECO_ROUNDS ?= 4
ECO_CLOCK_ROUNDS ?= 3
ECO_TRIM ?= 1

$(FLOW_WORK)/eco.setting: flow-force
	@mkdir -p $(@D)
	@echo "ECO=$(ECO) ECO_ROUNDS=$(ECO_ROUNDS) ECO_CLOCK_ROUNDS=$(ECO_CLOCK_ROUNDS) ECO_TRIM=$(ECO_TRIM)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_ECO_INPUTS = $(FLOW_WORK)/routed.odb flow/extract.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_lanes.tcl flow/lane_trim.tcl flow/clock_common.tcl $(FLOW_WORK)/eco.setting
FLOW_TRIM = $(CURDIR)/$(FLOW_RESULTS)/5_4_lane_trim
$(eval $(call flow_hash,eco,$(FLOW_WORK)/route.done $(FLOW_WORK)/eco.setting,$$(FLOW_ECO_INPUTS)))

$(FLOW_WORK)/eco.done: $(FLOW_WORK)/eco.hash
	cp $(FLOW_WORK)/routed.odb $(FLOW_RESULTS)/5_route.odb
	if [ "$(ECO)" = 1 ]; then \
	  for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(FLOW_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$round || exit 1; \
	    trim=""; \
	    if [ $$round = $(ECO_ROUNDS) ] && [ "$(ECO_TRIM)" = 1 ]; then \
	      rm -f $(FLOW_TRIM)_slow.txt $(FLOW_TRIM)_fast.txt; \
	      for corner in slow fast; do \
	        $(FLOW_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/lane_trim.tcl RUN_LOG_NAME_STEM=5_4_lane_trim_$$corner \
	          TRIM_CORNER=$$corner TRIM_DB=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb \
	          TRIM_SPEF=$(CURDIR)/$(FLOW_RESULTS)/5_3_eco_$$corner.spef TRIM_OUT=$(FLOW_TRIM)_$$corner.txt \
	          > /dev/null & \
	      done; \
	      wait; \
	      trim="$(FLOW_TRIM)_slow.txt $(FLOW_TRIM)_fast.txt"; \
	    fi; \
	    $(FLOW_BACKEND_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	      ECO_ROUND=$$round ECO_CLOCK_ROUNDS=$(ECO_CLOCK_ROUNDS) "ECO_LANE_TRIM=$$trim" && \
	    cp $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_RESULTS)/5_route.odb || exit 1; \
	  done; \
	fi
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/eco.odb
	touch $@

FLOW_FINISH_INPUTS = $(FLOW_WORK)/eco.odb
$(eval $(call flow_hash,finish,$(FLOW_WORK)/eco.done,$$(FLOW_FINISH_INPUTS)))

# Metal fill is left to the GDS fill step below, which fills every layer that
# the density rules count.
$(FLOW_WORK)/finish.done: $(FLOW_WORK)/finish.hash
	$(FLOW_BACKEND) USE_FILL=0 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/final.odb
	touch $@

FLOW_GDS_INPUTS = $(FLOW_WORK)/final.odb flow/fill.py
$(eval $(call flow_hash,gds,$(FLOW_WORK)/finish.done,$$(FLOW_GDS_INPUTS)))

# Density fill
# The flow's own fill covers only the metals, and the kit's filler script
# takes far too long on this die, so Activ, GatPoly, Metal1 to Metal5 and both
# top metals are filled in tiles by flow/fill.py. A 70 um band at the chip
# edge is left for the seal ring.
FILL_THREADS ?= 4

$(FLOW_WORK)/gds.done: $(FLOW_WORK)/gds.hash
	$(FLOW_BACKEND) do-gds
	set -o pipefail; klayout -b -r flow/fill.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd output=$(FLOW_WORK)/final.gds -rd topcell=baddeck_pg -rd threads=$(FILL_THREADS) \
	  -rd edge=70 2>&1 | tee $(FLOW_WORK)/fill.log
	touch $@

# Hand-off views
# Written from the final database and the filled GDS, then checked by
# scripts/views/check.sh. Each corner's Liberty is written in a session of its
# own, since with several corners loaded the fast view takes the slow corner's
# delays. The typical libraries are named only here, on that session's command
# line. The slow SPEF has 12% more capacitance than extracted and the fast one
# 12% less, as in flow/extract.tcl. VIEWS_FLOW= skips bringing the flow up to
# date, for the views of a copy of an earlier run's results.
VIEWS ?= build/views
VIEWS_FLOW ?= $(FLOW_WORK)/gds.done
VIEWS_SIGNOFF ?= build/signoff/full
VIEWS_DB = $(abspath $(FLOW_RESULTS))/6_final.odb
VIEWS_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_RUN = $(FLOW_BACKEND) run VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_DB=$(VIEWS_DB) \
  VIEWS_SDC=$(CURDIR)/constraints/baddeck_pg_func.sdc

.PHONY: views
views: $(VIEWS_FLOW)
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/baddeck_pg*
	cp $(FLOW_WORK)/final.gds $(VIEWS)/baddeck_pg.gds
	cp $(FLOW_SDC) $(VIEWS)/
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout
	for scaled in slow:1.12 fast:0.88; do \
	  corner=$${scaled%:*}; scale=$${scaled#*:}; \
	  sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$$scale' PF/' $(VIEWS)/baddeck_pg_typ.spef > $(VIEWS)/baddeck_pg_$$corner.spef; \
	  grep -q -m 1 -x "\*C_UNIT $$scale PF" $(VIEWS)/baddeck_pg_$$corner.spef || { echo "no *C_UNIT 1 PF line to scale"; exit 1; }; \
	done
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_typ CORNERS=typ \
	  "TYP_LIB_FILES=$(VIEWS_TYP_LIBS)"
	scripts/views/check.sh $(VIEWS) $(VIEWS_DB) $(VIEWS_SIGNOFF)

# Stage gates
# Each saved database is read in a fresh session per mode. A gate fails on a
# constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply pin.
FLOW_CHECK_INPUTS = flow/check_stage.tcl $(FLOW_SDC)

$(eval $(call flow_hash,synth-check,$(FLOW_WORK)/synth.done,$(FLOW_RESULTS)/1_synth.odb $$(FLOW_CHECK_INPUTS)))
$(eval $(call flow_hash,floorplan-check,$(FLOW_WORK)/floorplan.done,$(FLOW_WORK)/floorplan.odb $$(FLOW_CHECK_INPUTS)))
$(eval $(call flow_hash,place-check,$(FLOW_WORK)/place.done,$(FLOW_WORK)/placed.odb $$(FLOW_CHECK_INPUTS)))

define flow_check
$(FLOW_WORK)/$(1).checked: $(FLOW_WORK)/$(1)-check.hash
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=check_$(1)_func \
	  CHECK_STAGE=$(1) CHECK_DB=$(CURDIR)/$(2) CHECK_SDC=$(CURDIR)/constraints/baddeck_pg_func.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=check_$(1)_shift \
	  CHECK_STAGE=$(1) CHECK_DB=$(CURDIR)/$(2) CHECK_SDC=$(CURDIR)/constraints/baddeck_pg_shift.sdc
	touch $$@
endef

$(eval $(call flow_check,synth,$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call flow_check,floorplan,$(FLOW_WORK)/floorplan.odb))
$(eval $(call flow_check,place,$(FLOW_WORK)/placed.odb))

# Layout and density pictures of the placed design
place-pictures: $(FLOW_WORK)/place.checked
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=pictures \
	  PICTURE_DB=$(CURDIR)/$(FLOW_WORK)/placed.odb PICTURE_DIR=$(CURDIR)/$(FLOW_WORK)/pictures

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
	rm -f $(FLOW_WORK)/*.hash $(FLOW_WORK)/*.done $(FLOW_WORK)/*.checked
	rm -f $(FLOW_WORK)/synth.v $(FLOW_WORK)/floorplan.odb $(FLOW_WORK)/placed.odb
