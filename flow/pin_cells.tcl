# Pin cells beside their pads

namespace eval pin_cells {
  variable block [ord::get_db_block]
  variable core [$block getCoreArea]
  variable site_width [ord::microns_to_dbu 0.48]

  # Clock, reset and test pads and the start pad's delay line are left to the
  # tree builder and the placer.
  variable skipped {u_pad_core_clk u_pad_vclk u_pad_hclk u_pad_rx_clk0 u_pad_rx_clk1
                    u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_start}
  variable taken {}

  # The loads of an input pad, or the driver of an output pad and, where that
  # driver is an inverter (the forwarded clock), the clock gate behind it.
  proc core_cells {pad} {
    set cells {}
    foreach iterm [$pad getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {p2c c2p}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $pad || [[$cell getMaster] getType] ne "CORE"} continue
        if {$pin eq "c2p" && ![$other isOutputSignal]} continue
        lappend cells $cell
        if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} {
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach source [[$input getNet] getITerms] {
              if {[string match sg13g2_slgcp_* [[[$source getInst] getMaster] getName]]} {
                lappend cells [$source getInst]
              }
            }
          }
        }
      }
    }
    # In name order: the cells take the free sites beside the pad one after
    # another, and a list of database objects sorts by their addresses,
    # which differ from run to run (run 23's tapcell stage wrote another
    # database than run 22's from the same inputs).
    set by_name {}
    foreach cell $cells {
      dict set by_name [$cell getName] $cell
    }
    return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
  }

  # The row nearest the given height, and the first free site at or beyond x
  # in the given direction that fits the cell.
  proc place_near {cell x y step} {
    variable block
    variable site_width
    variable taken
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      set distance [expr {abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 20 "no row reaches [ord::dbu_to_microns $x] um for [$cell getName]"
    }
    set box [$best getBBox]
    set width [[$cell getMaster] getWidth]
    set column [expr {([$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width)}]
    while {1} {
      set left [expr {$step > 0 ? $column : $column - $width}]
      set clear [expr {$left >= [$box xMin] && $left + $width <= [$box xMax]}]
      foreach span $taken {
        lassign $span row_name start end
        if {$row_name eq [$best getName] && $left < $end && $left + $width > $start} {
          set clear 0
        }
      }
      if {$clear} break
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        utl::error FLW 21 "row [$best getName] is full near [$cell getName]"
      }
      set column [expr {$column + $step * $site_width}]
    }
    lappend taken [list [$best getName] $left [expr {$left + $width}]]
    $cell setOrient [$best getOrient]
    $cell setLocation $left [$box yMin]
    $cell setPlacementStatus FIRM
  }

  # The cell that each data pad drives or is driven by (a capture or launch
  # register, the scan output multiplexer, the forwarded clock's inverter and
  # its clock gate) is held on the core edge facing the pad. The global placer
  # would otherwise pull lane registers hundreds of microns into the core.
  foreach pad [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
    if {[$pad getName] in $skipped} continue
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= [$core xMin]} {
      set x [$core xMin]
      set step 1
    } elseif {[$box xMin] >= [$core xMax]} {
      set x [$core xMax]
      set step -1
    } else {
      # Pads near a corner lie beyond the core's width, so their cells start
      # at the core's edge and run back towards the middle.
      set y [expr {[$box yMax] <= [$core yMin] ? [$core yMin] : [$core yMax] - 1}]
      set x [expr {max([$core xMin], min($x, [$core xMax]))}]
      set step [expr {$x > ([$core xMin] + [$core xMax]) / 2 ? -1 : 1}]
    }
    foreach cell [core_cells $pad] {
      place_near $cell $x $y $step
    }
  }
}
