# Die and core outline

namespace eval outline {
  # Standard-cell area of the synthesized RTL at TAGS = 28, at commit
  # f22b7de, not followed after. It counts 840,121 um2 of cells without ABC's
  # buffers, and 11,368 registers that scan turns from sg13g2_dfrbp_1 into
  # sg13g2_sdfrbp_1 at 16.33 um2 more each. The first synthesis (904,711 um2)
  # set a smaller core, which the sequencer's queues and the registered unit
  # outputs outgrew.
  variable cell_area 1025760.0

  # Clock trees, hold buffers and repair add 15 to 20 percent.
  variable growth 1.17

  # Five 512x64, two 256x32 and two two-port 256x32 SRAMs
  variable macro_area [expr {5 * 784.48 * 191.34 + 2 * 416.64 * 118.78 + 2 * 702.83 * 136.97}]

  # Cells and macros over the core, on the final layout without fill
  variable utilization 0.53

  # Each side: core ring, IO cell, then bond pad and seal-ring offset
  variable ring_space 60.0
  variable io_length 180.0
  variable io_offset 140.0

  variable site_width 0.48
  variable row_height 3.78

  variable core_side [expr {sqrt(($cell_area * $growth + $macro_area) / $utilization)}]
  variable core_width [expr {round($core_side / $site_width) * $site_width}]
  variable core_height [expr {round($core_side / $row_height) * $row_height}]

  # An even number of microns keeps the ring's centre and pad pitch on whole microns.
  variable die_side [expr {2 * int(ceil(($core_side + 2 * ($ring_space + $io_length + $io_offset)) / 2.0))}]

  variable core_x [expr {floor(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
  variable core_y [expr {floor(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]

  proc format_box {x0 y0 x1 y1} {
    return [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  }

  proc die {} {
    variable die_side
    return [format_box 0 0 $die_side $die_side]
  }

  proc core {} {
    variable core_x
    variable core_y
    variable core_width
    variable core_height
    return [format_box $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
  }
}

# The flow's configuration reads the boxes with tclsh outline.tcl die|core.
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  puts [outline::[lindex $argv 0]]
}
