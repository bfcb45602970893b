# After the clock tree
# The core_clk root delay is sized first, then the constraints are read again
# so that port budgets count from the built tree, and timing is repaired.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Clock wires
# With the platform's clock wire values, run 9's registers read 0.38 ns later
# at the median on placement estimates than extracted, half of it on the
# 950 um trunk from the pad, and the host link's branch 0.59 ns; so the
# balancing below aimed at a tree that the routed wires did not give, and run
# 9 came out at a skew of 1.013 ns. These are the values that the clock ECO
# uses (flow/eco_clock.tcl), with +0.17 ns left on the trunk.
set_wire_rc -clock -resistance 1.2E-03 -capacitance 1.45E-04
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_common.tcl]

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
# The tree builder hangs clock gates on a tree of their own, and spreads a
# lane's nine launch registers over leaves that part high in the vclk tree.
# In run 8 they hung from five leaves, so the bits reached the pins up to
# 0.17 ns apart and each pin's unshared clock path took up to 0.06 ns of OCV
# out of a window that the pads' OCV and edge rates leave 0.26 ns of. Each
# lane gets a branch of its own instead: the registers and the
# forwarded-clock gate are split by position into two groups of five, each
# behind a leaf buffer hung from the net above a launch register's leaf, so
# that every pin and the clock part at the same buffer output and arrive at
# the depth of the other vclk registers.
set block [ord::get_db_block]
foreach lane {0 1} {
  set gate [$block findInst u_core/u_tx_lane${lane}/u_forward_gate/u_cell]
  set sinks {}
  foreach pad [$block getInsts] {
    if {![string match "u_pad_tx${lane}_data_*" [$pad getName]] && [$pad getName] ne "u_pad_tx${lane}_strobe"} continue
    set launch [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    while {[$launch findITerm CLK] eq "NULL"} {
      set launch [[[[$launch findITerm A] getNet] getFirstOutput] getInst]
    }
    lappend sinks $launch
  }
  lappend sinks $gate

  # The lane's pads run along one die edge
  set positions {}
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink findITerm CLK] getAvgXY] found x y
    lappend positions [list $sink $x $y]
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x > $span_y ? 1 : 2}]
  set positions [lsort -integer -index $axis $positions]

  # The parent is that of the middle register's leaf, so that the lane keeps
  # the depth of the other vclk registers. The gate's own leaf sits near the
  # root.
  set gate_leaf [[$gate findITerm CLK] getNet]
  set middle_sink [lindex $positions [expr {[llength $positions] / 2}] 0]
  if {$middle_sink eq $gate} {
    set middle_sink [lindex $positions [expr {[llength $positions] / 2 - 1}] 0]
  }
  set middle_leaf [[$middle_sink findITerm CLK] getNet]
  set parent [[[[$middle_leaf getFirstOutput] getInst] findITerm A] getNet]
  set old_leaves {}
  foreach sink $sinks {
    dict set old_leaves [[[$sink findITerm CLK] getNet] getName] 1
  }
  set half [expr {([llength $positions] + 1) / 2}]
  foreach group [list [lrange $positions 0 [expr {$half - 1}]] [lrange $positions $half end]] side {0 1} {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry sink x y
      set pin [get_pins [$sink getName]/CLK]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin [get_nets [$gate_leaf getName]] $pin
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    estimate_parasitics -placement
    set name "tx${lane}_launch_leaf_$side"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]] \
      -buffer_name $name -net_name ${name}_net
    set input [get_pins $name/A]
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin [get_nets [$parent getName]] $input
    estimate_parasitics -placement
  }
  # A lane root at the middle of the lane feeds both leaves, so that the
  # parent's wire to each leaf is shared too.
  set name "tx${lane}_launch_root"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "tx${lane}_launch_leaf_0/A tx${lane}_launch_leaf_1/A"] \
    -location [list [ord::dbu_to_microns [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]] \
      [ord::dbu_to_microns [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]] \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
  puts "tx lane $lane: [expr {[llength $sinks] - 1}] launch registers and the gate on two leaves under [$parent getName]"

  # Leaf buffers left without loads
  foreach name [dict keys $old_leaves] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads > 0 || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    puts "tx lane $lane: [$driver getName] has no loads left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement

  # The forwarded clock needs about 0.23 ns between the gate and the
  # inverter to sit in the middle of the window at slow corner. Three 0.1 ns
  # buffers there left setup slack 0.146 ns above hold slack on placement
  # estimates, so one delay cell of that size takes their place.
  set gate_output [get_pins [$gate getName]/GCLK]
  set inverter_input [get_pins -of_objects [get_nets -of_objects $gate_output] -filter "direction == input"]
  set name "tx${lane}_clock_delay"
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $inverter_input \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
}
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_fanout.tcl]

# Gated root buffers beside their gates
# The tree builder puts a gated tree's root buffer at the middle of its
# registers, which can be far from the gate (281 um for
# u_core/u_checker1/u_record_gate), and the kit's only clock gate with a test
# enable is a size 1 cell. Each root buffer more than 20 um away is moved next
# to its gate, so that the gate drives a short net and the buffer the long
# one.
set moved_roots 0
set longest 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gate_output [$inst findITerm GCLK]
  set gated [$gate_output getNet]
  if {$gated eq "NULL"} continue
  lassign [$gate_output getAvgXY] found gate_x gate_y
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set length [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set longest [expr {max($longest, $length)}]
    if {$length < [ord::microns_to_dbu 20] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    if {[$load getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] location_x location_y
    $load setLocation [expr {$location_x + [[$inst getMaster] getWidth]}] $location_y
    incr moved_roots
  }
}
puts [format "gated root buffers: %d moved beside their gates, longest gate to load %.1f um before" \
  $moved_roots [ord::dbu_to_microns $longest]]
estimate_parasitics -placement

# Clock slew
# Run 10's ECO split 69 core_clk nets whose registers read over 190 ps at
# slow once routed, and its reroute then had to reach the new buffers. The
# same split (flow/clock_common.tcl) is made here on placement estimates,
# ahead of the balancing, so that the routed tree starts with it.
proc estimate_placement {names} {
  estimate_parasitics -placement
}
split_slow_nets "after the tree" cts_clock_split_ estimate_placement
detailed_placement
estimate_parasitics -placement

# Balancing on global-route parasitics
# The placement estimate misses the routed delay of long tree nets, so in
# run 20 the subtree behind clkbuf_leaf_79_pad_core_clk (an 883 um net above
# it, 665 um below) read early and got two delay cells, and routed it was
# the latest. Splitting nets whose loads spread over 250 um did not help
# (967 buffers, max minus min 1.264 ns at global route against 1.138),
# because the long hops there run from a driver to one far load. The
# balancing and the root delay are therefore judged on a global route of the
# whole design, rerouted incrementally after each round of edits. Congestion
# is allowed here, since the route only serves the estimate.
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental

proc reroute_estimate {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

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
  {sg13g2_dlygate4sd1_1 0.23}
  {sg13g2_buf_2 0.14}
  {sg13g2_buf_1 0.10}
}

proc balance_clock {clock window} {
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    set pins [all_registers -clock $clock -clock_pins]
    set latest -1e9
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      dict set arrivals [get_full_name $pin] $arrival
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
    }
    set floor [expr {$latest - $window}]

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
      foreach cell $::balance_cells {
        lassign $cell master delay
        if {$delay <= $allowed} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} continue

      lassign [$below getAvgXY] found x y
      set delay_name "${clock}_balance_[incr count]"
      set load [get_pins [[$below getInst] getName]/[[$below getMTerm] getName]]
      insert_buffer -buffer_cell $chosen -load_pins $load \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $delay_name -net_name ${delay_name}_net
      dict set done $name 1
      incr inserted
    }
    puts [format "%s balancing round %d: latest %.3f ns at %s, %d delay cells added" $clock $round $latest $latest_pin $inserted]
    if {$inserted == 0} break
    reroute_estimate
  }
}
balance_clock core_clk $balance_window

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
  reroute_estimate
}

# Receive clocks
# Each rx clock reaches its lane's capture registers and other free registers
# three buffers below the pad, and the FIFO entries and word assembly behind
# clock gates two or three buffers further down. In run 25 the capture
# registers arrived 0.63 ns (rx_clk1) and 0.45 ns (rx_clk0) before their
# clock's mean at slow, against sign-off's port skew limit of 0.5 ns, and the
# hold repair buffered the capture registers' paths into the FIFO. The same
# balancing as core_clk's delays the early branches to within 0.3 ns of the
# latest register. A later capture clock adds to the inputs' setup slack and
# takes from their hold slack, which was 1.9 ns or more at slow and fast.
foreach clock {rx_clk0 rx_clk1} {
  balance_clock $clock 0.3
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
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
# Buffering follows the wire length too, so that no weak cell drives a long
# net (run 8: an o21ai_1 into a clock gate enable 480 um away). Done here on
# placement estimates, since at global route each buffer costs an
# incremental route and the pass took hours.
# A net whose loads are all held delay cells (flow/keep.tcl) cannot take a
# buffer, and repair_design stops on it (RSZ-3006): in run 26's first build
# the start pad lay 207 um from the first cell of its delay line. Such nets
# are held too, so that every repair passes over them.
set held_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set loads 0
  set held 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    incr held [[$iterm getInst] isDoNotTouch]
  }
  if {$loads > 0 && $held == $loads} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "nets into held cells only, held too: $held_nets"
source $::env(PRE_RESIZE_TCL)
repair_design -verbose -max_wire_length 200 -slew_margin 10 -cap_margin 10
source $::env(POST_RESIZE_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
