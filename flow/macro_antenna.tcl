# SRAM antenna diodes
# The SRAM abstracts carry no antenna figures, so check_antennas cannot see a
# long net into an SRAM input, or one from an SRAM output into a gate. Each
# such pin gets a diode placed beside it before global routing. Nets from tie
# cells are skipped, since the tie cell's own diffusion sits next to the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc place_diode {block master net x y} {
  set name "macro_diode_$::diode_count"
  incr ::diode_count
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  odb::dbITerm_connect [$diode findITerm A] $net
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue

  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    if {[$iterm isInputSignal]} {
      if {[tie_driven $net]} continue
      lassign [$iterm getAvgXY] found x y
      place_diode $block $diode_master $net [expr {int($x)}] [expr {int($y)}]
      continue
    }

    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} continue
      place_diode $block $diode_master $net [[$load_inst getBBox] xMin] [[$load_inst getBBox] yMin]
    }
  }
}
puts "macro_antenna: $::diode_count diodes on SRAM nets"

global_connect
detailed_placement
check_placement
