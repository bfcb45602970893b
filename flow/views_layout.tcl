# Hand-off views of the final layout: LEF abstract, netlist and parasitics

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Abstract
write_abstract_lef -bloat_occupied_layers $views/baddeck_pg.lef

# Netlist
# Only masters without a signal pin (fillers, taps, corners, IO fill) are
# left out. Antenna diodes and bond pads stay in, as in the netlist that
# sign-off writes from the same database and simulates.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set types [lmap pin [$master getMTerms] { $pin getSigType }]
  if {![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $views/baddeck_pg.v

# Parasitics as extracted
# Extraction drops the router's patches from the wires, so it comes last and
# no database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/baddeck_pg_typ.spef
