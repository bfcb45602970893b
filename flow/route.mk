# Routing

# Metal2 is crowded by pin access, so global routing leaves it more room than
# the layers above.
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Timing is repaired again after global routing, on its parasitics, with
# setup and hold at both corners. Run 8 went from the tree to detailed
# routing on placement estimates alone and met 371 setup misses and 150 slew
# misses once extracted. SRAM outputs get buffers first (flow/grt_pre.tcl).
# The wire length that any cell drives is bounded after the tree.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# SRAM pins have no antenna figures in their abstracts, so their nets are
# protected by diodes before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Antennas are repaired by the detailed router's rounds only. The global
# router's estimate put up to nine diodes on single clock nets in run 9's
# first global route, which broke the fanout limit of 8 there.
export SKIP_ANTENNA_REPAIR = 1

# Filler cells go in after detailed routing. Placed before it, they left no
# room for the diodes of the antenna repair that follows the router, and
# detailed placement failed there (DPL-0036, run 6). Decap cells are left out.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export DETAILED_ROUTE_END_ITERATION = 64

# Run 8's third antenna round left one net over its ratio (454.65), so the
# router gets five rounds.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
