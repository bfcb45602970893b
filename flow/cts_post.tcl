# After the clock tree
# The core_clk root delay is sized first, then the constraints are read again
# so that port budgets count from the built tree, and timing is repaired.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion is the tree's own, so the derates are off until the constraints
# are read again below.
unset_timing_derate

# core_clk insertion window at the slow corner
# The late arrival at every register and SRAM clock pin gives the window.
proc core_clk_window {} {
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Transmit lane branches
# The tree builder hangs clock gates on a tree of their own, which reaches the
# forwarded-clock gate about a nanosecond before the launch registers. Each
# lane's gate is moved onto the leaf net that clocks the fewest of its launch
# registers, so that data and forwarded clock leave the same buffer.
set block [ord::get_db_block]
foreach lane {0 1} {
  set gate [$block findInst u_core/u_tx_lane${lane}/u_forward_gate/u_cell]
  set leaf_sinks {}
  foreach pad [$block getInsts] {
    if {![string match "u_pad_tx${lane}_data_*" [$pad getName]] && [$pad getName] ne "u_pad_tx${lane}_strobe"} continue
    set launch [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    while {[$launch findITerm CLK] eq "NULL"} {
      set launch [[[[$launch findITerm A] getNet] getFirstOutput] getInst]
    }
    set leaf [[$launch findITerm CLK] getNet]
    dict set leaf_sinks [$leaf getName] [llength [$leaf getITerms]]
  }
  set chosen ""
  foreach {leaf count} $leaf_sinks {
    if {$chosen eq "" || $count < [dict get $leaf_sinks $chosen]} {
      set chosen $leaf
    }
  }
  if {[dict get $leaf_sinks $chosen] > 8} {
    utl::warn FLW 11 "tx lane $lane: leaf net $chosen already has [dict get $leaf_sinks $chosen] pins"
  }
  set gate_clock [$gate findITerm CLK]
  puts "tx lane $lane: launch leaf nets $leaf_sinks, gate moves from [[$gate_clock getNet] getName] to $chosen"
  set gate_pin [get_pins [$gate getName]/CLK]
  disconnect_pin [get_nets -of_objects $gate_pin] $gate_pin
  connect_pin [get_nets $chosen] $gate_pin
  estimate_parasitics -placement

  # Measured with one corner loaded, the window then still leans to the data
  # side: at slow corner setup slack -0.27 ns against hold slack +0.32 ns,
  # since the launch register's clock-to-output (0.59 ns) outweighs the gate
  # and inverter. Three small buffers between the gate and the inverter move
  # the clock edge about 0.29 ns later, to the middle of the window.
  set gate_output [get_pins [$gate getName]/GCLK]
  set inverter_input [get_pins -of_objects [get_nets -of_objects $gate_output] -filter "direction == input"]
  foreach stage {0 1 2} {
    set name "tx${lane}_clock_delay_$stage"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $inverter_input \
      -buffer_name $name -net_name ${name}_net
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement

# core_clk balancing
# The tree builder balances each gated subtree on its own, so subtrees behind
# clock gates with few or many registers, the SRAMs and the free registers
# arrive up to a nanosecond apart. Early branches are delayed here until every
# register and SRAM clock pin is within 0.45 ns of the latest one. Each round
# walks the tree from the root down and puts one delay cell ahead of the
# highest clock gate, buffer or SRAM pin whose whole subtree is early by more
# than the cell's delay and can take it without passing the latest arrival.
set balance_window 0.45
set balance_cells {
  {sg13g2_dlygate4sd3_1 0.70}
  {sg13g2_dlygate4sd1_1 0.28}
  {sg13g2_buf_2 0.08}
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

set balance_count 0
for {set round 0} {$round < 8} {incr round} {
  set pins [all_registers -clock core_clk -clock_pins]
  set latest -1e9
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name $pin] $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set floor [expr {$latest - $balance_window}]

  # Subtree spans and the path of each sink up to the pad
  set low {}
  set high {}
  set depth {}
  set inputs {}
  set ancestors {}
  foreach pin $pins {
    set arrival [dict get $arrivals [get_full_name $pin]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set path {}
    if {[[$inst getMaster] isBlock]} {
      lappend path [list [get_full_name $pin] $iterm]
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set node [$driver getInst]
      if {[string match sg13g2_IOPad* [[$node getMaster] getName]]} break
      set input [clock_input $node]
      if {$input eq "NULL"} break
      lappend path [list [$node getName] $input]
      set driver [[$input getNet] getFirstOutput]
    }
    set level [llength $path]
    set above [lmap step $path {lindex $step 0}]
    foreach step $path {
      lassign $step name input
      incr level -1
      set above [lrange $above 1 end]
      dict set ancestors $name $above
      if {![dict exists $low $name] || $arrival < [dict get $low $name]} {
        dict set low $name $arrival
      }
      if {![dict exists $high $name] || $arrival > [dict get $high $name]} {
        dict set high $name $arrival
      }
      dict set depth $name $level
      dict set inputs $name $input
    }
  }

  # Highest early subtrees first
  set order [lsort -integer -stride 2 -index 1 $depth]
  set done {}
  set inserted 0
  foreach {name level} $order {
    set below [dict get $inputs $name]
    set early [expr {$floor - [dict get $low $name]}]
    set room [expr {$latest - [dict get $high $name]}]
    set allowed [expr {min($early, $room)}]
    if {$early < 0.05} continue

    # Subtrees of a node that moved this round wait for the next one.
    set moved 0
    foreach parent [dict get $ancestors $name] {
      if {[dict exists $done $parent]} {
        set moved 1
      }
    }
    if {$moved} continue

    set chosen ""
    foreach cell $balance_cells {
      lassign $cell master delay
      if {$delay <= $allowed} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} continue

    lassign [$below getAvgXY] found x y
    set delay_name "core_clk_balance_[incr balance_count]"
    set load [get_pins [[$below getInst] getName]/[[$below getMTerm] getName]]
    insert_buffer -buffer_cell $chosen -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $delay_name -net_name ${delay_name}_net
    dict set done $name 1
    incr inserted
  }
  puts [format "core_clk balancing round %d: latest %.3f ns, %d delay cells added" $round $latest $inserted]
  if {$inserted == 0} break
  estimate_parasitics -placement
}

# core_clk root delay
# The start strobe is shared with the timing generators, which present 3.0 ns
# of insertion, so every core_clk register must see 2.5 to 3.5 ns from the
# pad. Delay cells go between the pad and the tree's root until the middle of
# the window is near 3.0 ns, the long ones first and short ones to trim.
set root_net [[[ord::get_db_block] findITerm u_pad_core_clk/p2c] getNet]
set pad_box [[[ord::get_db_block] findInst u_pad_core_clk] getBBox]
set core_top [[[ord::get_db_block] getCoreArea] yMax]
set delay_x [ord::dbu_to_microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set delay_y [expr {[ord::dbu_to_microns $core_top] - 10.0}]
set delay_target 3.0

for {set stage 0} {$stage < 16} {incr stage} {
  lassign [core_clk_window] low high
  set middle [expr {($low + $high) / 2.0}]
  set gap [expr {$delay_target - $middle}]
  puts [format "core_clk window %.3f to %.3f ns, middle %.3f ns, %d root delay cells" $low $high $middle $stage]
  if {$gap < 0.15} break

  if {$gap > 0.9} {
    set delay_cell sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.35} {
    set delay_cell sg13g2_dlygate4sd1_1
  } else {
    set delay_cell sg13g2_buf_2
  }
  insert_buffer -buffer_cell $delay_cell -net [$root_net getName] \
    -location [list $delay_x $delay_y] \
    -buffer_name core_clk_root_delay_$stage -net_name core_clk_root_$stage
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
lassign [core_clk_window] low high
puts [format "core_clk window after legalising %.3f to %.3f ns" $low $high]

# Constraints from the built tree
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]

# The transmit windows are left out of repair. With both corners loaded, the
# forwarded clocks' latency mixes them (slow data against a fast clock edge),
# which reads as misses of several nanoseconds that do not exist. The windows
# are judged with one corner at a time by scripts/measure/lane_tables.tcl,
# and the lanes are balanced by their placement and clock branch above.
set_false_path -to [get_ports {tx0_data[*] tx0_strobe tx1_data[*] tx1_strobe}]
estimate_parasitics -placement

# Timing repair
# The pin cells were held FIRM beside their pads through placement. Resizing
# changes their widths, so they are released to the legaliser here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
repair_timing_helper
detailed_placement
check_placement -verbose
