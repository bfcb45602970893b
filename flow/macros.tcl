# SRAM placement

namespace eval macros {
  # Strips along the west edge (host link), the south edge (receive lanes) and
  # the north-east edges (transmit lanes) stay free of macros, so that the pin
  # cells sit beside their pads. A channel between stacked macros holds two
  # 40 um halos and 60 um of rows for the upper macro's pin registers.
  variable strip 150.0
  variable channel 140.0
  variable band 180.0
  variable halo 40.0

  variable block [ord::get_db_block]
  variable core [$block getCoreArea]
  variable core_x [ord::dbu_to_microns [$core xMin]]
  variable core_y [ord::dbu_to_microns [$core yMin]]
  variable width [ord::dbu_to_microns [$core dx]]
  variable height [ord::dbu_to_microns [$core dy]]

  proc find {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 10 "SRAM instance $name not found"
    }
    return $inst
  }

  proc size {name} {
    set master [[find $name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  }

  # Place a macro with its lower-left corner at (x, y) from the core's
  # lower-left corner, rounded down onto the site and row grid.
  proc place {name x y orientation} {
    variable core_x
    variable core_y
    set site_x [expr {floor($x / 0.48) * 0.48}]
    set row_y [expr {floor($y / 3.78) * 3.78}]
    set location [list [expr {$core_x + $site_x}] [expr {$core_y + $row_y}]]
    place_macro -macro_name $name -location $location -orientation $orientation -exact
    [find $name] setPlacementStatus FIRM
    keep_out $name
  }

  # The global placer ignores the rows that stop short of a macro, so each
  # halo is also a hard placement blockage.
  proc keep_out {name} {
    variable block
    variable core
    variable halo
    set box [[find $name] getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
      [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
  }

  variable bank_a u_core/u_cmd_buffer/u_bank_a/u_macro
  variable bank_b u_core/u_cmd_buffer/u_bank_b/u_macro
  variable microcode0 u_core/u_sequencer0/u_microcode/u_macro
  variable microcode1 u_core/u_sequencer1/u_microcode/u_macro
  variable reorder0 u_core/u_reorder_buffer0/u_store/u_macro
  variable reorder1 u_core/u_reorder_buffer1/u_store/u_macro
  variable expected0 u_core/u_checker0/u_expected/u_macro
  variable expected1 u_core/u_checker1/u_expected/u_macro
  variable fail_log u_core/u_fail_log/u_log/u_macro

  lassign [size $bank_a] wide_width wide_height
  lassign [size $microcode0] micro_width micro_height
  lassign [size $reorder0] reorder_width reorder_height

  # R0 puts a macro's pins on its south edge and MX on its north edge. Each
  # macro's pins face the logic that takes its read data.

  # North-west: command banks A and B stacked, pins towards the centre
  place $bank_a $strip [expr {$height - $wide_height}] R0
  place $bank_b $strip [expr {$height - 2 * $wide_height - $channel}] R0

  # West strip: fail log under the command banks, beside the host link
  place $fail_log $strip [expr {$height - 3 * $wide_height - 2 * $channel}] R0

  # North centre: sequencer 1's microcode store, under transmit lane 1's strip
  place $microcode1 [expr {$strip + $wide_width + $channel}] [expr {$height - $strip - $micro_height}] R0

  # East centre: sequencer 0's microcode store, inside transmit lane 0's strip.
  # Its pins face north, where sequencer 0 and transmit lane 0 are placed.
  place $microcode0 [expr {$width - $strip - $micro_width}] [expr {($height - $micro_height) / 2.0}] MX

  # South band: reorder buffers above the receive strip with pins up, expected
  # stores above them with pins down, retire and compare logic in between.
  # The east end has only reset and test pads, so that column reaches the edge.
  place $reorder1 $strip $strip MX
  place $reorder0 [expr {$width - $reorder_width}] $strip MX
  place $expected1 $strip [expr {$strip + $reorder_height + $band}] R0
  place $expected0 [expr {$width - $wide_width}] [expr {$strip + $reorder_height + $band}] R0
}
