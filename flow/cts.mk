# Clock trees

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks. The trunk is buffered every 200 um, which gives a shallower
# tree than 100 um and so less insertion to balance later.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2

# Port budgets count from the built tree, so timing is repaired only after the
# constraints are read again, in flow/cts_post.tcl, which runs as a step of its
# own after the tree (flow/cts_finish.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC = $(PROJECT_DIR)/constraints/baddeck_pg_func.sdc
export CTS_TREE_DB = 4_1_cts.odb

# Repair margins
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# Clock gates are moved to their registers before the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl
