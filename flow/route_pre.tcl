# Before detailed routing
# The tree step holds every net whose loads are all held delay cells, so that
# its wire-length repair passes over them (flow/cts_post.tcl). The antenna
# repair after routing must be able to put a diode on any net: with pad_start
# still held, run 26's first route stopped there (ODB-0373). Those nets are
# released here; no later repair buffers by wire length.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "held nets released before routing: $released"
