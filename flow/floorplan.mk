# Floorplan

export DIE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl die)
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl core)

export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# ABC's buffers are removed and timing repair is left to placement. The RTL's
# own delay cells are held first, or they would go with them.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep.tcl
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Rows are cut round the macros first, since a row that holds a cell is not cut.
export POST_TAPCELL_TCL = $(FLOW_DIR)/pin_cells.tcl

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
