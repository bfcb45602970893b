# Before global routing

# The floorplan stage stored the routing layers in the database, so they are
# set again from this stage's own copy.
source [file join [file dirname [info script]] fastroute.tcl]

source [file join [file dirname [info script]] clock_fanout.tcl]

# SRAM output buffers
# An SRAM output may drive at most 64 fF, and run 8 routed some read data
# nets to 178 fF through the crowded channels. Every output net with a load
# beyond the macro's neighbourhood gets a buffer at the pin, which the
# legaliser puts just outside the 40 um halo.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 60]
set sram_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set far 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        set far 1
      }
    }
    if {!$far} continue
    set name "sram_out_buffer_[incr sram_buffers]"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name $name -net_name ${name}_net
  }
}
puts "SRAM outputs: $sram_buffers buffers"
detailed_placement

source [file join [file dirname [info script]] macro_antenna.tcl]

# Repair after global routing
# scan_en and test_mode are held by case analysis, so repair_design would pass
# over their buffer trees, which the clock gates' moves stretched (3.3 ns
# slew on test_mode in run 9's first global route).
set ::flow_dir [file dirname [info script]]
proc ::repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  source [file join $::flow_dir test_pins_free.tcl]
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  source [file join $::flow_dir test_pins_held.tcl]
}
