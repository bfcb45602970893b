# Bad input for scripts/check_floorplan.tcl: the scan input of the flop 200
# places before the tail of chain 5 is left open. The check must fail.
#
#   scripts/check_floorplan.sh build/flow/placed.odb tests/cases/check_floorplan_broken_chain.tcl

set block [ord::get_db_block]
set net [[[$block findInst {u_core/u_scan_out_mux/g_bit\[5\].u_cell}] findITerm A1] getNet]
for {set step 0} {$step < 200} {incr step} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm SCD] getNet]
}
puts "opening SCD of [$flop getName]"
[$flop findITerm SCD] disconnect
