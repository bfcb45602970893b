# Transmit lanes on the routed database
# Sourced by flow/eco.tcl after the clock ECO, with its estimate_nets.
#
# Each lane's nine launch registers and its forwarded-clock gate hang from
# two leaf buffers, four registers and the gate on one and five registers on
# the other. The tree step meant to hang both leaves from a lane root, but it
# looked the leaves up by the name it gave them, without the number that
# insert_buffer appends ('pin tx0_launch_leaf_0/A not found' in its log), so
# both leaves hang side by side from clkbuf_1_1_0_pad_vclk. Run 15's
# output_setup report at slow shows what that costs: a pin on the gate's
# leaf shares the forwarded clock's path down to the leaf's output and gets
# 0.086 ns of common-path credit plus the leaf's share; a pin on the other
# leaf parts at the net above, so its setup and its hold check each get about
# 0.036 ns less. Setup plus hold slack was +0.064 to +0.077 ns on the gate's
# leaf and +0.007 to +0.010 (tx0) and -0.001 to +0.001 (tx1) on the other, so
# no forwarded-clock delay could centre both groups.
#
# Here the gate's leaf becomes the lane buffer: it moves to the middle of
# the lane and drives two group buffers, one at the centre of each group, and
# the other leaf goes. The two groups' checks then part at the lane buffer's
# output through like buffers, a short unshared path on both sides.
#
# lane_buffers takes the delay cells of the forwarded clock, the two group
# buffers' cells, the group whose buffer clocks the gate (-1: the lane
# buffer) and the cell of the inverter that drives the clock's pad. They were chosen with one corner loaded at a time, as sign-off
# times the lanes (a generated clock's latency mixes corners in a session
# with several), on run 15's sign-off parasitics with the changed nets
# estimated (runs/run16.rst). With the gate on the lane buffer, every pin
# got 0.047 to 0.050 ns of setup plus hold at slow before centring, but the
# data then launch a group buffer after the gate, and the 0.23 ns of delay
# cells that centre them take 0.023 ns of that in OCV, while the two groups
# still launched 0.01 to 0.03 ns apart.

proc lane_registers {block lane} {
  set registers {}
  foreach pad [$block getInsts] {
    if {![string match "u_pad_tx${lane}_data_*" [$pad getName]] && [$pad getName] ne "u_pad_tx${lane}_strobe"} continue
    set launch [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    while {[$launch findITerm CLK] eq "NULL"} {
      set launch [[[[$launch findITerm A] getNet] getFirstOutput] getInst]
    }
    lappend registers $launch
  }
  if {[llength $registers] != 9} {
    error "eco: tx$lane has [llength $registers] launch registers, not 9"
  }
  return $registers
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc lane_buffers {lane delay_masters group_masters gate_group inverter_master} {
  set block [ord::get_db_block]
  set gate [$block findInst u_core/u_tx_lane${lane}/u_forward_gate/u_cell]
  if {$gate eq "NULL"} {
    error "eco: no forwarded-clock gate in tx$lane"
  }
  # A second round finds the lane done.
  foreach register [lane_registers $block $lane] {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {[string match "*tx${lane}_launch_group_*" [[$driver getInst] getName]]} {
      puts "eco: tx$lane already has its group buffers"
      return
    }
  }
  set lane_net [[$gate findITerm CLK] getNet]
  set lane_buffer [[$lane_net getFirstOutput] getInst]

  # Registers by leaf
  set groups {}
  foreach register [lane_registers $block $lane] {
    set net [[$register findITerm CLK] getNet]
    dict lappend groups [$net getName] [$register findITerm CLK]
  }
  if {[dict size $groups] != 2 || ![dict exists $groups [$lane_net getName]]} {
    error "eco: tx$lane launch registers hang from [dict keys $groups], not from the gate's leaf and one other"
  }
  set other_net ""
  dict for {name iterms} $groups {
    if {$name ne [$lane_net getName]} {
      set other_net [$block findNet $name]
    }
  }
  set other_leaf [[$other_net getFirstOutput] getInst]
  set other_input [[$other_leaf findITerm A] getNet]
  if {$other_input ne [[$lane_buffer findITerm A] getNet]} {
    error "eco: tx$lane's leaves hang from different nets"
  }
  foreach net [list $lane_net $other_net] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        incr count
      }
    }
    set expected [expr {[llength [dict get $groups [$net getName]]] + ($net eq $lane_net)}]
    if {$count != $expected} {
      error "eco: [$net getName] drives $count pins, more than tx$lane's sinks"
    }
  }

  # A group buffer at the centre of each group
  set middle_x 0
  set middle_y 0
  set side 0
  foreach net [list $lane_net $other_net] {
    set iterms [dict get $groups [$net getName]]
    lassign [centre $iterms] x y
    set middle_x [expr {$middle_x + $x / 2}]
    set middle_y [expr {$middle_y + $y / 2}]
    set pins [lmap iterm $iterms {sta_pin $iterm}]
    set name tx${lane}_launch_group_$side
    insert_buffer -buffer_cell [lindex $group_masters $side] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    set group_net [[lindex $iterms 0] getNet]
    set group_buffer [[$group_net getFirstOutput] getInst]
    estimate_nets [list [$net getName] [$group_net getName]]
    puts "eco: tx$lane group $side, [llength $iterms] registers behind [$group_buffer getName]"
    if {$net eq $other_net} {
      set input [sta_pin [$group_buffer findITerm A]]
      disconnect_pin [get_nets -of_objects $input] $input
      connect_pin [get_nets [$lane_net getName]] $input
    }
    if {$side == $gate_group} {
      set gate_net $group_net
    }
    incr side
  }

  # The other leaf has no load left.
  set name [$other_net getName]
  odb::dbInst_destroy $other_leaf
  odb::dbNet_destroy $other_net
  puts "eco: tx$lane leaf buffer of $name removed"

  # The lane buffer moves to the middle of the lane; flow/eco.tcl lets the
  # cells in ::eco_moved_cells move in its detailed placement.
  $lane_buffer setLocation $middle_x $middle_y
  dict set ::eco_moved_cells [$lane_buffer getName] 1
  estimate_nets [list [$lane_net getName] [[[$lane_buffer findITerm A] getNet] getName]]

  if {$gate_group >= 0} {
    set input [sta_pin [$gate findITerm CLK]]
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin [get_nets [$gate_net getName]] $input
    estimate_nets [list [$lane_net getName] [$gate_net getName]]
  }

  # Forwarded clock delay
  set delay_cell ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      set delay_cell [$iterm getInst]
    }
  }
  if {$delay_cell eq "" || ![string match sg13g2_dly* [[$delay_cell getMaster] getName]]} {
    error "eco: tx$lane's gate drives no delay cell"
  }
  set first [lindex $delay_masters 0]
  if {[[$delay_cell getMaster] getName] ne $first} {
    replace_cell [$delay_cell getName] $first
  }
  set changed [list [[[$delay_cell findITerm A] getNet] getName] [[[$delay_cell findITerm X] getNet] getName]]
  set count 0
  foreach master [lrange $delay_masters 1 end] {
    set output [[$delay_cell findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [sta_pin $iterm]
      }
    }
    set name tx${lane}_clock_delay_[incr count]
    insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $delay_cell && [$iterm getIoType] eq "INPUT"} {
        set delay_cell [$iterm getInst]
      }
    }
    lappend changed [[[$delay_cell findITerm X] getNet] getName]
  }
  # The inverter after the delay cells drives the output pad. At size 1 it
  # gave the pad an input slew of 0.21 ns at slow, and a stronger one took
  # 0.017 to 0.022 ns off the pad's spread between setup and hold.
  set inverter ""
  foreach iterm [[[$delay_cell findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    error "eco: tx$lane's delay cells drive no inverter"
  }
  if {[[$inverter getMaster] getName] ne $inverter_master} {
    replace_cell [$inverter getName] $inverter_master
  }
  lappend changed [[[$inverter findITerm Y] getNet] getName]
  estimate_nets $changed
  puts "eco: tx$lane lane buffer [$lane_buffer getName] at the lane's middle, gate on [expr {$gate_group >= 0 ? "group $gate_group" : "the lane buffer"}], forwarded clock through $delay_masters and $inverter_master"
}

# Lane trim on the routed wires
# flow/lane_trim.tcl times every choice below at each corner on the round's
# extracted parasitics, and lane_trim_apply takes for each lane a choice
# whose worst setup or hold slack at either corner is within 0.005 ns of the
# highest. It keeps the lane's cells unless that gains over 0.003 ns.
# The one cell that an output pin drives, of the masters given
proc only_load {output pattern what} {
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match $pattern [[[lindex $loads 0] getMaster] getName]]} {
    error "lane_trim: $what drives [llength $loads] cells, not one $pattern"
  }
  return [lindex $loads 0]
}

proc lane_trim_cells {lane} {
  set block [ord::get_db_block]
  set gate [$block findInst u_core/u_tx_lane${lane}/u_forward_gate/u_cell]
  if {$gate eq "NULL"} {
    error "lane_trim: no forwarded-clock gate in tx$lane"
  }
  set cells {}
  foreach register [lane_registers $block $lane] {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    set name [[$driver getInst] getName]
    if {[string match "*tx${lane}_launch_group_0*" $name]} {
      dict set cells group_0 $name
    } elseif {[string match "*tx${lane}_launch_group_1*" $name]} {
      dict set cells group_1 $name
    } else {
      error "lane_trim: tx$lane register [$register getName] hangs from $name, not a group buffer"
    }
  }
  if {![dict exists $cells group_0] || ![dict exists $cells group_1]} {
    error "lane_trim: tx$lane's registers hang from [dict size $cells] group buffers, not two"
  }
  set delay [only_load [$gate findITerm GCLK] sg13g2_dlygate* "tx$lane's gate"]
  set inverter [only_load [$delay findITerm X] sg13g2_inv_* "tx$lane's delay cell"]
  dict set cells delay [$delay getName]
  dict set cells inverter [$inverter getName]
  return $cells
}

# Choices: group 0 buffer, group 1 buffer, delay cell, inverter. On run 25's
# sign-off parasitics no choice with sg13g2_dlygate4sd3_1 came within
# 0.02 ns of the best of either lane, so it is left out.
proc lane_trim_choices {} {
  set choices {}
  foreach group_0 {sg13g2_buf_8 sg13g2_buf_16} {
    foreach group_1 {sg13g2_buf_8 sg13g2_buf_16} {
      foreach delay {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
        foreach inverter {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} {
          lappend choices [list $group_0 $group_1 $delay $inverter]
        }
      }
    }
  }
  return $choices
}

proc lane_trim_apply {files} {
  set block [ord::get_db_block]
  set choices [lane_trim_choices]
  set scores {}
  set corners {}
  foreach file $files {
    set handle [open $file]
    set lines 0
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
        error "lane_trim: unreadable line in $file: $line"
      }
      lassign $line lane corner setup hold choice
      set key [list $lane $choice]
      set score [expr {min($setup, $hold)}]
      if {![dict exists $scores $key] || $score < [dict get $scores $key]} {
        dict set scores $key $score
      }
      dict set corners $corner 1
      incr lines
    }
    close $handle
    if {$lines != 2 * [llength $choices]} {
      error "lane_trim: $file has $lines lines, not [expr {2 * [llength $choices]}]"
    }
  }
  if {[dict size $corners] != [llength $files]} {
    error "lane_trim: [llength $files] files but corners [dict keys $corners]"
  }
  foreach lane {0 1} {
    set cells [lane_trim_cells $lane]
    set roles {group_0 group_1 delay inverter}
    set current [join [lmap role $roles {[[$block findInst [dict get $cells $role]] getMaster] getName}] ,]
    if {![dict exists $scores [list $lane $current]]} {
      error "lane_trim: tx$lane's cells ($current) are not among the choices"
    }
    set now_score [dict get $scores [list $lane $current]]
    set top $now_score
    foreach choice $choices {
      set top [expr {max($top, [dict get $scores [list $lane [join $choice ,]]])}]
    }
    # Each changed cell's nets are routed again, which moves its timing a
    # little, so of the choices within 0.005 ns of the best the one that
    # changes fewest cells is taken.
    set best $current
    set best_score $now_score
    set best_changes 0
    foreach choice $choices {
      set score [dict get $scores [list $lane [join $choice ,]]]
      if {$score < $top - 0.005} continue
      set changes 0
      foreach master $choice now [split $current ,] {
        incr changes [expr {$master ne $now}]
      }
      if {$best_score < $top - 0.005 || $changes < $best_changes || ($changes == $best_changes && $score > $best_score)} {
        set best [join $choice ,]
        set best_score $score
        set best_changes $changes
      }
    }
    if {$best_score <= $now_score + 0.003} {
      puts [format "eco: tx%d trim keeps %s, worst slack %+.3f ns (best choice %+.3f)" $lane $current $now_score $best_score]
      continue
    }
    set changed {}
    foreach role $roles master [split $best ,] {
      set inst [$block findInst [dict get $cells $role]]
      if {[[$inst getMaster] getName] eq $master} continue
      replace_cell [$inst getName] $master
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend changed [$net getName]
        }
      }
    }
    estimate_nets $changed
    puts [format "eco: tx%d trim %s -> %s, worst slack %+.3f -> %+.3f ns on the extracted wires" $lane $current $best $now_score $best_score]
  }
}
