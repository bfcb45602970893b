# Liberty view of the chip at one corner, in functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)

# Set only after read_liberty.tcl, which unsets a global of this name.
set corner $::env(CORNERS)
read_spef $::env(VIEWS_DIR)/baddeck_pg_$corner.spef

# Clocks
# The model includes every clock's insertion from its pad, so the source
# latency is cleared first.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name baddeck_pg_$corner $::env(VIEWS_DIR)/baddeck_pg_$corner.lib
