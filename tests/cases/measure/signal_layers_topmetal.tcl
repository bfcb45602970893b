# Bad input for scripts/measure/signal_layers.tcl: pad_core_clk gets a TopVia1
# and a 20 um TopMetal1 segment at the first point of its route. The check
# must fail on that net.
#
#   MEASURE_DB=build/flow/r8.odb MEASURE_EDIT=tests/cases/measure/signal_layers_topmetal.tcl \
#     openroad -no_init -exit scripts/measure/signal_layers.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet pad_core_clk]
set wire [$net getWire]

set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT} {
  if {$opcode == $odb::dbWireDecoder_END_DECODE} {
    error "pad_core_clk has no routed point"
  }
}
lassign [$decoder getPoint] x y
puts "adding TopMetal1 to pad_core_clk at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"

set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia TopVia1EWNS]
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20]}] $y
$encoder end
