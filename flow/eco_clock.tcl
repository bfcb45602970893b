# Clock tree ECO on the routed database
# Sourced by flow/eco.tcl with extracted parasitics loaded. Both edits are
# judged at the slow corner with the derates off, since clock slew and
# insertion are the tree's own. Every net that an edit changes is estimated
# again from placement (estimate_nets in flow/eco.tcl), and the other nets
# keep their extracted parasitics.
unset_timing_derate
set block [ord::get_db_block]

proc slow_arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "eco: no clock arrival at [[$iterm getInst] getName]"
  }
  return $value
}

# Clock slew
# Nets left with a register over the slew bound after the tree's own split
# (flow/cts_post.tcl) are split again on extracted parasitics. A subtree
# hung higher later never skips a split buffer. A second pass after the
# balancing put registers of the fail log up to 3.501 ns (a build of this
# stage read with its own extraction), since its buffers came after the
# window was set, so there is none.
split_slow_nets "before balancing" eco_clock_split_ estimate_nets

# Far leaf buffers
# In run 12, 17 core_clk nets still had registers over 190 ps at slow after
# the split, though their loads lie within 60 um of each other: the net's
# buffer stood up to 600 um away (clkbuf_4_15__f_u_core/u_reorder_buffer1/
# beat_clock drives four filing_select registers from 681 um), so the split,
# which groups loads only, found one group and left it. Every net still
# over the bound whose driver is more than 100 um from the centre of its
# loads gets a buf_8 at that centre, so that the long wire drives one input.
proc buffer_far_leaves {reach} {
  set block [ord::get_db_block]
  set slow_nets {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[worst_slew $iterm] > $::slew_limit} {
      dict set slow_nets [[$iterm getNet] getName] 1
    }
  }
  set changed {}
  foreach name [lsort [dict keys $slow_nets]] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_location $iterm] load_x load_y
        lappend loads [sta_pin $iterm]
        set first_load $iterm
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
    }
    set x [expr {round($x / [llength $loads])}]
    set y [expr {round($y / [llength $loads])}]
    lassign [iterm_location $driver] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} continue
    set buffer_name "eco_clock_split_[incr ::split_count]"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    # The buffer and its net take the loads' module path, so the new net is
    # found through a load.
    lappend changed $name [[$first_load getNet] getName]
  }
  if {[llength $changed]} {
    estimate_nets $changed
  }
  puts "eco: clock slew, [dict size $slow_nets] nets still over [expr {$::slew_limit * 1000}] ps at slow, [expr {[llength $changed] / 2}] far leaf buffers added"
}
buffer_far_leaves [ord::microns_to_dbu 100]

# core_clk insertion window
# Run 9 spread from 2.453 to 3.467 ns at slow against 2.5 to 3.5 ns and a
# skew of 0.6 ns. Early subtrees get a delay cell at their input, and late
# ones are hung from a net higher up the same path, skipping the cells that
# made them late (in run 9 a buf_2 and a delay cell of the balancing ahead of
# a leaf shared with earlier branches). Only buffers and delay cells are
# skipped, never a clock gate. Where no node's subtree fits the window whole,
# the highest one that can is moved part of the way. Each round takes the
# highest node of every pin outside the window whose whole subtree can move
# into it, and the tree is timed again between rounds. The window is 0.50 ns
# wide, which leaves 0.1 ns of the skew limit for the reroute; it is placed
# where it holds the most clock pins (densest_window below), within 2.54 to
# 3.46 ns, and rises where a late subtree cannot be moved.
set window_bounds_low 2.54
set window_bounds_high 3.46
set window_width 0.50
set window_low 2.54
set window_high [expr {$window_low + $window_width}]
set window_ceiling 3.40
set late_edits 1
set ::delay_cells {
  {sg13g2_buf_1 0.10}
  {sg13g2_buf_2 0.14}
  {sg13g2_dlygate4sd1_1 0.23}
  {sg13g2_dlygate4sd3_1 0.70}
}
set ::rehang_reach [ord::microns_to_dbu 200]
set ::rehang_span [ord::microns_to_dbu 500]

# Path of every sink from the pad, the sink's own pin last
proc clock_paths {} {
  set paths {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    set path [list $sink]
    set driver [[$sink getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set node [$driver getInst]
      if {[[$node getMaster] isPad]} break
      set input [clock_input $node]
      if {$input eq "NULL"} break
      set path [linsert $path 0 $input]
      set driver [[$input getNet] getFirstOutput]
    }
    lappend paths [list [slow_arrival $sink] $path]
  }
  return $paths
}

set least_move 0.05

# Delay cell nearest the aim within the bounds
# The net above it is estimated again, so only nets of modest span are cut.
proc delay_choice {input bounds} {
  lassign $bounds lowest highest aim
  if {[net_span [$input getNet]] > $::rehang_span} {
    return ""
  }
  set best ""
  set best_error 1e9
  foreach cell $::delay_cells {
    lassign $cell master delay
    if {$delay < $lowest || $delay > $highest} continue
    set error [expr {abs($delay - $aim)}]
    if {$error < $best_error} {
      set best [list delay $master]
      set best_error $error
    }
  }
  return $best
}

# Net higher up the path that saves the delay nearest the aim
# Only nets driven by strong buffers take a subtree, up to 8 loads. A weak
# buffer or a delay cell has about 0.18 ns of output slew at slow with 23 fF
# (the kit's slow Liberty), against 0.04 ns for a buf_8, so a register hung
# 200 um away from one is a clock slew miss; in run 11, 25 nets still read
# over 190 ps at slow after the balancing.
proc rehang_choice {input ancestors bounds} {
  lassign $bounds lowest highest aim
  set own [slow_arrival $input]
  lassign [iterm_location $input] node_x node_y
  set best ""
  set best_error 1e9
  foreach upper [lreverse $ancestors] {
    set skipped [[[$upper getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $skipped] && ![string match sg13g2_dlygate* $skipped]} break
    if {[string match *_split_* [[$upper getInst] getName]]} break
    set saved [expr {$own - [slow_arrival $upper]}]
    if {$saved > $highest} break
    if {$saved < $lowest} continue
    set driver [[$upper getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf_(4|8|16)$} $driver_master]} {
      set limit 8
    } else {
      continue
    }
    set upper_net [[$upper getNet] getName]
    set added [expr {[dict exists $::added_loads $upper_net] ? [dict get $::added_loads $upper_net] : 0}]
    if {[output_fanout $driver] + $added >= $limit} continue
    lassign [iterm_location $upper] x y
    if {abs($x - $node_x) + abs($y - $node_y) > $::rehang_reach} continue
    if {[net_span [$upper getNet]] > $::rehang_span} continue
    set error [expr {abs($saved - $aim)}]
    if {$error < $best_error} {
      set best [list rehang $upper]
      set best_error $error
      set best_net $upper_net
    }
  }
  if {$best ne ""} {
    dict incr ::added_loads $best_net
  }
  return $best
}

# Delay cells are put in by the database, as the subtrees are rehung:
# insert_buffer on a net that an earlier edit of the same session had changed
# and estimated stopped with EST-0104 (inconsistent parasitics state), in run
# 16's third round and again on its result. The cell is placed at the input
# it drives and legalised with the other new cells.
proc insert_delay {input master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set old_net [$input getNet]
  # Names stay unique across the rounds of the stage.
  set base $name
  set suffix 0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name "${base}_[incr suffix]"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$old_net getSigType]
  $input disconnect
  $input connect $new_net
  [$inst findITerm A] connect $old_net
  [$inst findITerm X] connect $new_net
  return [$new_net getName]
}

# Window from the arrivals
# A window fixed ahead of the tree (2.54 to 3.06 ns) sent run 16's second
# round after 229 subtrees, since the routed tree sat 0.1 to 0.3 ns later:
# each edit is judged on estimates, and extraction read each end of the
# window 0.065 ns outside its aim. The window is placed where it holds the
# most clock pins, within the insertion bounds, so that only the tails move.
proc densest_window {arrivals width lowest highest} {
  set values [lsort -real $arrivals]
  set count [llength $values]
  set best_low $lowest
  set best_inside -1
  set j 0
  for {set i 0} {$i < $count} {incr i} {
    set low [lindex $values $i]
    if {$low < $lowest} continue
    if {$low + $width > $highest} break
    if {$j < $i} {
      set j $i
    }
    while {$j < $count && [lindex $values $j] <= $low + $width} {
      incr j
    }
    if {$j - $i > $best_inside} {
      set best_inside [expr {$j - $i}]
      set best_low $low
    }
  }
  if {$best_inside < 0} {
    # No window within the bounds starts at a pin: it ends at the upper bound.
    set best_low [expr {$highest - $width}]
    set best_inside 0
    foreach value $values {
      if {$value >= $best_low && $value <= $highest} {
        incr best_inside
      }
    }
  }
  return [list $best_low [expr {$count - $best_inside}]]
}

set delay_count 0
set rehang_count 0
for {set round 0} {$round < 8} {incr round} {
  set paths [clock_paths]
  set low {}
  set high {}
  set spread_low 1e9
  set spread_high -1e9
  foreach entry $paths {
    lassign $entry arrival path
    set spread_low [expr {min($spread_low, $arrival)}]
    set spread_high [expr {max($spread_high, $arrival)}]
    foreach input $path {
      if {![dict exists $low $input] || $arrival < [dict get $low $input]} {
        dict set low $input $arrival
      }
      if {![dict exists $high $input] || $arrival > [dict get $high $input]} {
        dict set high $input $arrival
      }
    }
  }
  if {$round == 0} {
    lassign [densest_window [lmap entry $paths {lindex $entry 0}] $window_width $window_bounds_low $window_bounds_high] window_low outside
    set window_high [expr {$window_low + $window_width}]
    puts [format "eco: core_clk window %.3f to %.3f ns holds all but %d clock pins" $window_low $window_high $outside]
  }
  # A late subtree that no edit could move lifts the window with it.
  if {$round > 0 && !$late_edits && $spread_high > $window_high} {
    set window_high [expr {min($spread_high + 0.005, $window_ceiling)}]
    set window_low [expr {$window_high - $window_width}]
  }
  puts [format "eco: core_clk round %d, %.3f to %.3f ns at slow, window %.3f to %.3f ns" \
    $round $spread_low $spread_high $window_low $window_high]
  foreach entry [lrange [lsort -real -decreasing -index 0 $paths] 0 2] {
    lassign $entry arrival path
    puts [format "eco:   latest %.3f ns %s" $arrival [join [lmap input $path {[$input getInst] getName}] " > "]]
  }

  set chosen {}
  set ::added_loads {}
  foreach entry $paths {
    lassign $entry arrival path
    if {$arrival >= $window_low && $arrival <= $window_high} continue

    # A node whose subtree fits the window whole, else the highest one that
    # can move part of the way
    foreach pass {whole part} {
      set edit ""
      set depth 0
      foreach input $path {
        incr depth
        if {[dict exists $chosen $input]} {
          set edit taken
          break
        }
        if {$arrival < $window_low} {
          set need [expr {$window_low - [dict get $low $input]}]
          set room [expr {$window_high - [dict get $high $input]}]
        } else {
          set need [expr {[dict get $high $input] - $window_high}]
          set room [expr {[dict get $low $input] - $window_low}]
        }
        if {$need <= 0} continue
        if {$pass eq "whole"} {
          if {$need > $room} continue
          set bounds [list $need $room [expr {$arrival < $window_low ? ($need + $room) / 2.0 : $need}]]
        } else {
          if {$room < $least_move} continue
          set bounds [list $least_move $room $room]
        }
        if {$arrival < $window_low} {
          set edit [delay_choice $input $bounds]
        } else {
          set edit [rehang_choice $input [lrange $path 0 [expr {$depth - 2}]] $bounds]
        }
        if {$edit ne ""} {
          dict set chosen $input $edit
          puts [format "eco:   %s %s, %.3f ns needed, %.3f ns of room" [[$input getInst] getName] $edit $need $room]
          break
        }
      }
      if {$edit ne ""} break
    }
  }

  # Nodes below another chosen node wait for the next round
  set edits {}
  foreach entry $paths {
    lassign $entry arrival path
    set above 0
    foreach input $path {
      if {[dict exists $chosen $input]} {
        if {!$above} {
          dict set edits $input [dict get $chosen $input]
        }
        set above 1
      }
    }
  }
  set late_edits 0
  dict for {input edit} $edits {
    if {[lindex $edit 0] eq "rehang"} {
      set late_edits 1
    }
  }
  if {[dict size $edits] == 0 && $spread_high <= $window_high} break

  set changed {}
  dict for {input edit} $edits {
    lassign $edit kind what
    set old_net [[$input getNet] getName]
    lappend changed $old_net
    if {$kind eq "delay"} {
      lassign [iterm_location $input] x y
      set delay_name "eco_clock_delay_[incr delay_count]"
      lappend changed [insert_delay $input $what $delay_name $x $y]
    } else {
      set new_net [$what getNet]
      $input disconnect
      $input connect $new_net
      lappend changed [$new_net getName]
      incr rehang_count
    }
  }
  estimate_nets $changed
  puts "eco: core_clk round $round, [dict size $edits] edits"
}
puts "eco: core_clk window, $delay_count delay cells, $rehang_count subtrees hung higher"
