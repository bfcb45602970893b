# Global placement

# The cells fill about 40 % of the core that macros and halos leave. At 0.50
# they spread over it with no 40 um tile above 80 %.
export PLACE_DENSITY = 0.50

# The pad cells drive the ports, so no port buffers are added.
export DONT_BUFFER_PORTS = 1

# Timing-driven placement stays off, as in the scan flow known to work on this
# kit, which stitches the chains between the two global placements.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched by location between the two global placements, so
# the second one sees the scan nets.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Design repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/test_pins_free.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/test_pins_held.tcl

# Wire RC of the estimates, from extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
