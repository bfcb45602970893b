# Clock gates at the middle of their registers
# The placer puts each clock gate near its enable logic, and the tree builder
# then hangs the gated tree's root buffer at the registers' middle, so the
# weak gate (slgcp_1) drove up to 285 um of wire to it in run 8, and that
# branch lagged by a nanosecond after routing. Each gate is moved to the
# median of its registers' clock pins before the tree is built, and its
# enable net is left to timing repair.
set block [ord::get_db_block]
set moved 0
set distance 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} continue
  # The median can fall in a macro's halo, so the gate goes to the register
  # nearest to it.
  set middle [expr {[llength $xs] / 2}]
  set median_x [lindex [lsort -integer $xs] $middle]
  set median_y [lindex [lsort -integer $ys] $middle]
  set best -1
  foreach x $xs y $ys {
    set gap [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set target_x $x
      set target_y $y
    }
  }
  set master [$inst getMaster]
  set x [expr {$target_x - [$master getWidth] / 2}]
  set y [expr {$target_y - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  incr moved
}
puts [format "clock gates: %d moved to their registers, %.0f um in all" $moved [ord::dbu_to_microns $distance]]
detailed_placement
