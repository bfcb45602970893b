# Routing

# Metal2 is crowded by pin access, so global routing leaves it more room than
# the layers above.
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Timing is repaired after the tree, where setup and hold are met. At global
# route the estimate reads worse than the extracted layout will, and repair
# there takes longer than the routing itself, so what is left after
# extraction goes to the ECO stage instead.
export SKIP_INCREMENTAL_REPAIR = 1

# SRAM pins have no antenna figures in their abstracts, so their nets are
# protected by diodes before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/macro_antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Filler cells go in after detailed routing. Placed before it, they left no
# room for the diodes of the antenna repair that follows the router, and
# detailed placement failed there (DPL-0036, run 6). Decap cells are left out.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
