# Clock tree post-processing as a step of its own
# Edits to the clock nets inside the tree builder's session stop the
# parasitics estimator (EST-0104), so the post-processing reads the saved tree
# in a fresh session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CTS_TREE_DB) 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] cts_post.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
