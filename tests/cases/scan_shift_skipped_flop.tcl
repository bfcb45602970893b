# Bad input for scripts/scan_shift_sim.sh: the flop 1000 places before the
# tail of chain 2 is bypassed, so the chain is one shorter than the stitcher
# recorded and the shift must fail on chain 2 alone.
#
#   scripts/scan_shift_sim.sh build/flow/placed.odb tests/cases/scan_shift_skipped_flop.tcl

set block [ord::get_db_block]
set net [[[$block findInst {u_core/u_scan_out_mux/g_bit\[2\].u_cell}] findITerm A1] getNet]
set flop ""
for {set step 0} {$step < 1000} {incr step} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set after $flop
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm SCD] getNet]
}
puts "bypassing [$flop getName]"
set scan_in [$after findITerm SCD]
$scan_in disconnect
$scan_in connect [[$flop findITerm SCD] getNet]
