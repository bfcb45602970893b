# Clock, timing and antenna ECO on the routed database
# Reads the routed design with the parasitics that flow/extract.tcl took
# from its wires, mends the clock tree (flow/eco_clock.tcl), repairs slew,
# capacitance, setup and hold with the slow and fast corners loaded, and
# reroutes only the nets whose pins changed. The transmit windows stay out of
# repair, as after the tree (flow/cts_post.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set flow_dir [file dirname [info script]]

# Connections before any edit
# A net is routed again when its pins change, whatever changed them: new or
# resized cells, subtrees hung elsewhere, or buffers that repair removed.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set antennas_before [check_antennas]

remove_fillers
source $::env(FASTROUTE_TCL)

# Clock nets that the ECO changes are routed again on Metal4 and Metal5,
# which are less crowded. Those spanning 300 to 500 um cross an SRAM and
# detour around it, and in run 13 they came back with 3.3 times their
# estimated capacitance at the median; on these layers run 14 read 2.9, and
# the core_clk skew fell from 0.713 to 0.679 ns.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental

# Parasitics
# Unchanged nets keep their extracted parasitics, each corner its own file.
# New and changed nets are estimated from placement. The estimate comes after
# the fillers are gone and the incremental route has started: on a database
# that this stage wrote, an estimate made before them stopped the first
# repair with EST-0104 (inconsistent parasitics state), which had kept the
# stage to one round since run 10.
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/5_3_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_3_eco_fast.spef

# Clock wires for the changed nets
# With the platform's clock wire values, run 9's registers read 0.38 ns later
# at the median on placement estimates than extracted, half of it on the
# trunk from the pad. These values give +0.17 ns there, and edits are kept to
# nets of modest span, where the estimate is closer still.
set_wire_rc -clock -resistance 1.2E-03 -capacitance 1.45E-04

# Every net that an edit changes is estimated again from placement and
# recorded, for the hold margin given below to the registers behind it.
set ::eco_changed_nets {}
proc estimate_nets {names} {
  foreach name [lsort -unique $names] {
    dict set ::eco_changed_nets $name 1
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "eco: no net $name to estimate"
    }
    est::estimate_parasitic_net $net
  }
}

# Transmit lanes (flow/eco_lanes.tcl), before any timing is read: a change
# on a forwarded clock's source path after a timing search left its
# generated clock with the old latency, and the next search crashed.
set ::eco_moved_cells {}
source [file join $flow_dir clock_common.tcl]
source [file join $flow_dir eco_lanes.tcl]
# The gate stays with its four registers behind the first group's buffer,
# both groups on buf_16. scripts/tx_budget/lane_choice.tcl on run 15's
# sign-off parasitics read, at slow, the worst setup and hold of each lane
# for each choice (runs/run16.rst); run 16's first build, with the delay
# cell and inverter left as they were, then measured them routed:
# tx0 +0.002 and +0.041 ns, tx1 -0.022 and +0.058. A delay cell of the
# next size with a stronger inverter moves the forwarded clock later and
# widens the pad's window; on estimates it moved tx0 by +0.017 and -0.001
# ns with inv_4, and tx1 by +0.052 and -0.035 with inv_8.
foreach {lane inverter} {0 sg13g2_inv_4 1 sg13g2_inv_8} {
  lane_buffers $lane sg13g2_dlygate4sd2_1 {sg13g2_buf_16 sg13g2_buf_16} 0 $inverter
}
# The last round trims each lane's cells on the wires that the round before
# routed (ECO_LANE_TRIM names flow/lane_trim.tcl's timing of each choice,
# one file a corner). On run 25's routed database and sign-off parasitics
# the trim changed tx0's inverter from sg13g2_inv_4 to sg13g2_inv_8, which
# took its worst setup and hold at slow from -0.005 and +0.061 ns to +0.034
# and +0.020 before rerouting, and kept tx1 (+0.027 and +0.027).
if {[info exists ::env(ECO_LANE_TRIM)] && $::env(ECO_LANE_TRIM) ne ""} {
  lane_trim_apply $::env(ECO_LANE_TRIM)
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d antenna nets" $setup_before $hold_before $antennas_before]

# Clock tree
# Clock edits are judged on placement estimates of the nets they change, so
# each round of them leaves new errors for the next: run 16's second round
# took setup from -0.058 to +0.031 ns on estimates, and extraction read
# -0.016. Its third round, with clock edits, stopped with EST-0104 at a delay
# cell to be hung below one that the second round had added (see below).
# Rounds after ECO_CLOCK_ROUNDS leave the clock alone and only repair, on the
# wires that the round before routed.
set eco_round $::env(ECO_ROUND)

# Parasitics again after the clock edits
# The clock edits change nets through the database and estimate each changed
# net on its own (estimate_nets). A resizer command after that stopped with
# EST-0104 (inconsistent parasitics state): insert_buffer on such a net in
# run 16's third round, and repair_design once the delay cells were put in
# through the database (runs/run18.rst). So the parasitics are set up again
# as at the start: every net estimated, then the extracted ones read back for
# each net that no edit changed.
proc spef_without {in out names} {
  set skip {}
  foreach name $names {
    dict set skip [string map {\\ ""} $name] 1
  }
  set input [open $in]
  set output [open $out w]
  set map {}
  set section header
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set section map
    } elseif {[string match "\*D_NET *" $line]} {
      set section net
      set index [lindex $line 1]
      set name [expr {[dict exists $map $index] ? [dict get $map $index] : [string range $index 1 end]}]
      set keep [expr {![dict exists $skip [string map {\\ ""} $name]]}]
      if {!$keep} {
        incr dropped
      }
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
      dict set map $index $name
    }
    if {$section ne "net" || $keep} {
      puts $output $line
    }
    if {$section eq "net" && $line eq "*END"} {
      set section between
      set keep 1
    }
  }
  close $input
  close $output
  return $dropped
}
proc reload_parasitics {} {
  set names [dict keys $::eco_changed_nets]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set kept $::env(RESULTS_DIR)/5_3_eco_${corner}_kept.spef
    set dropped [spef_without $::env(RESULTS_DIR)/5_3_eco_$corner.spef $kept $names]
    read_spef -corner $corner $kept
    puts "eco: $corner parasitics read again without $dropped changed nets"
  }
}

if {$eco_round <= $::env(ECO_CLOCK_ROUNDS)} {
  source [file join $flow_dir eco_clock.tcl]
  reload_parasitics
} else {
  # The lane trim changes nets through the database as the clock edits do,
  # and the first repair after it stopped with EST-0104 in run 26's first
  # fourth round, so the parasitics are set up again in the same way.
  if {[dict size $::eco_changed_nets]} {
    reload_parasitics
  }
  unset_timing_derate
  puts "eco: round $eco_round leaves the clock tree alone"
}

# Timing repair
# The constraints are read again for their derates, which the clock edits
# took off.
read_sdc [file join $flow_dir ../constraints/baddeck_pg_func.sdc]
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {tx0_data[*] tx0_strobe tx1_data[*] tx1_strobe}]

# Registers whose clock an edit changed are repaired for hold with 80 ps
# more than the others, the error that run 10's estimate of changed clock
# nets showed. A clock pin's own uncertainty takes the place of its clock's
# for setup and hold alike (a pin given only -hold read setup with none), so
# both are set, from core_clk's figures in the SDC.
set sdc_text [read [set sdc_file [open [file join $flow_dir ../constraints/baddeck_pg_func.sdc]]]]
close $sdc_file
foreach check {setup hold} {
  if {![regexp "set_clock_uncertainty -$check (\\S+) \\\[get_clocks core_clk\\\]" $sdc_text -> core_clk_$check]} {
    error "eco: no $check uncertainty for core_clk in the SDC"
  }
}
# Clock pins behind a changed net
# The changed nets carry estimates, whose error on the clock moved run 10's
# fail log capture registers 69 ps later than the repair read (hold +0.031 ns
# estimated, -0.038 ns at sign-off). Every core_clk register or SRAM clock
# pin whose path from the pad passes a changed net is returned.
proc eco_moved_clock_pins {} {
  set moved {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      if {[dict exists $::eco_changed_nets [$net getName]]} {
        lappend moved $pin
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} break
      set input [clock_input [$driver getInst]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $moved
}
set moved_pins [eco_moved_clock_pins]
set hold_extra 0.08
if {[llength $moved_pins]} {
  set_clock_uncertainty -setup $core_clk_setup $moved_pins
  set_clock_uncertainty -hold [expr {$core_clk_hold + $hold_extra}] $moved_pins
}
puts [format "eco: %d clock pins behind changed nets get %.2f ns more hold margin" [llength $moved_pins] $hold_extra]
source $::env(PRE_RESIZE_TCL)
repair_design -verbose -slew_margin 10 -cap_margin 10

# Slew left after repair
# repair_design decides a net's buffering on its estimate, so a net whose
# route took a long detour stays over its limit: in run 12,
# u_core/fetch_data[32] spans 290 um but carries 0.204 pF extracted at slow,
# and its a22oi_1 (the family's only size) gave 2.67 ns against 2.507. Each
# net still over gets a buf_4 at its driver, which then drives the wire.
# The pads' board-side pins are left to the sign-off configuration.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_nets {}
foreach name [slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $name, which the slew report names"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $slew_nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[$master isPad] || [$master isBlock]} continue
  dict set slew_nets [$net getName] $driver
}

# SRAM inputs near their limit
# Every net on an SRAM pin is routed again below, and the new route can be
# longer than the old one. In run 13 that took u_core/u_checker1/u_expected/
# u_macro/A_DIN[8] from 0.590 to 0.625 ns against the macro's 0.595, on a
# buf_2 driving 300 um. An SRAM input over two thirds of that limit before
# the reroute gets the same buffer at its driver.
proc sram_inputs {block sig_type} {
  set iterms {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq $sig_type} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}
set sram_slew_bound 0.40
set sram_nets 0
foreach iterm [sram_inputs $block SIGNAL] {
  set net [$iterm getNet]
  if {[dict exists $slew_nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[$master isPad] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
  if {[get_property [sta_pin $iterm] slew_max] > $sram_slew_bound} {
    dict set slew_nets [$net getName] $driver
    incr sram_nets
  }
}
puts "eco: $sram_nets SRAM input nets over $sram_slew_bound ns before the reroute"
set slew_buffers 0
dict for {name driver} $slew_nets {
  lassign [iterm_location $driver] x y
  set load ""
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set buffer_name "eco_slew_buffer_[incr slew_buffers]"
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  # The new net may take a module path, so both nets are found through pins.
  set changed [list [[$driver getNet] getName]]
  if {$load ne ""} {
    lappend changed [[$load getNet] getName]
  }
  estimate_nets $changed
}
puts "eco: $slew_buffers nets still over their slew limit after repair get a buffer at the driver"
source $::env(POST_RESIZE_TCL)
# Pin swaps and buffer removal are left out: a removed buffer's loads and a
# swapped pin keep wires that no longer reach them, and with buffer removal
# the incremental global route stopped (GRT-0703).
repair_timing -verbose -setup_margin 0.03 -hold_margin 0.03 -skip_pin_swap -skip_buffer_removal
puts [format "eco: repaired, setup %.3f ns, hold %.3f ns (changed nets estimated)" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# SRAM clock pin diodes
# The SRAM abstracts carry no antenna figures, and the diodes that
# flow/macro_antenna.tcl puts at SRAM pins leave clock nets out. The reroute
# of run 13 gave the A_CLK gate of u_core/u_sequencer1/u_microcode/u_macro a
# Metal2 ratio of 224.9 in the strict antenna deck, so each SRAM clock pin
# gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clock_diodes 0
set placed_diodes 0
foreach iterm [sram_inputs $block CLOCK] {
  # A second round finds the first round's diode there.
  set protected 0
  foreach other [[$iterm getNet] getITerms] {
    if {[string match eco_clock_diode_* [[$other getInst] getName]]} {
      set protected 1
    }
  }
  if {$protected} continue
  lassign [$iterm getAvgXY] found x y
  # An earlier round's diode keeps its name where an edit has moved the pin to
  # another net.
  while {[$block findInst "eco_clock_diode_[incr clock_diodes]"] ne "NULL"} {}
  set diode [odb::dbInst_create $block $diode_master "eco_clock_diode_$clock_diodes"]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  odb::dbITerm_connect [$diode findITerm A] [$iterm getNet]
  incr placed_diodes
}
puts "eco: $placed_diodes diodes at SRAM clock pins"

# Legalisation
# Only new and resized cells move. Cells that detailed_placement shifted
# aside in earlier attempts kept wires that no longer reached their pins, and
# the router stopped on them (DRT-1231). Padding goes on the cells that move
# alone: with a global padding, every freed neighbour of a held cell stood
# too close to it and moved (205 of 285 in a trial on run 20's first round).
proc legalise {{free {}}} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $::before $name]
      && [lindex [dict get $::before $name] 2] eq [[$inst getMaster] getName]}]
    if {!$unchanged || [dict exists $::eco_moved_cells $name]} {
      dpl::set_padding_inst $inst 1 1
    } elseif {[dict exists $free $name]} {
      dpl::set_padding_inst $inst 0 0
    } else {
      dict set held $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {name status} $held {
    [$::block findInst $name] setPlacementStatus $status
  }
}

# Resized cells that found no room near their place
# Nothing bounded how far legalisation took a resized cell. In run 20 the
# repair sized SRAM output buffers of u_core/u_cmd_buffer/u_bank_b up (buf_4
# to buf_16) where the rows under the SRAM pins were full, and legalisation
# took them 250 to 480 um away (343 um in the third round, 310 in the
# fourth). The SRAM pins A_DOUT[48] and A_DOUT[42] then drove 139.1 and
# 74.1 fF against 64, and setup was -0.456 ns at sign-off. A resized cell
# that lands more than eco_move_bound from its place goes back there, and
# the unchanged logic cells around it may move aside in the next pass; one
# still too far goes back one drive size smaller each pass after that, and
# at its old size it is held there. Registers, clock gates and cells on a
# clock net never move aside, since the clock is balanced on their places,
# and neither do cells on an SRAM pin's net, whose wire would grow.
# Shrinking alone (run 21's first build) put back 30 bank b buffers in the
# second round and left setup at -0.102 ns there on estimates.
set eco_move_bound 50.0
proc far_resized {bound} {
  set far {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    lassign [dict get $::before $name] location orient master
    if {$master eq [[$inst getMaster] getName]} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set move [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    if {$move > $bound} {
      lappend far [list $inst $move]
    }
  }
  return $far
}
# The next drive size below a cell's present one, not below its old one:
# masters named as the old one with another drive number after the last
# underscore, outside the flow's dont-use list. Any other change goes back to
# the old master.
proc smaller_master {master old} {
  if {![regexp {^(.*)_([0-9]+)$} $old -> family old_drive]
      || ![regexp {^(.*)_([0-9]+)$} $master -> now_family drive] || $now_family ne $family} {
    return $old
  }
  set best $old
  set best_drive $old_drive
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.*)_([0-9]+)$} $name -> candidate_family candidate_drive]} continue
      if {$candidate_family ne $family} continue
      if {$candidate_drive <= $best_drive || $candidate_drive >= $drive} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        set best $name
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}
set eco_room_radius [ord::microns_to_dbu 20.0]
proc neighbours {inst radius} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $radius}]
  set y0 [expr {[$box yMin] - $radius}]
  set x1 [expr {[$box xMax] + $radius}]
  set y1 [expr {[$box yMax] + $radius}]
  set found {}
  foreach other [$::block getInsts] {
    set name [$other getName]
    if {![dict exists $::before $name] || [$other getPlacementStatus] ne "PLACED"} continue
    set master [$other getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isSequential]} continue
    if {[lindex [dict get $::before $name] 2] ne [$master getName]} continue
    if {[string match sg13g2_antenna* [$master getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    set fixed 0
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK"} {
        set fixed 1
      }
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
          set fixed 1
        }
      }
    }
    if {!$fixed} {
      dict set found $name 1
    }
  }
  return $found
}
set adjusted {}
set free {}
for {set pass 1} {1} {incr pass} {
  legalise $free
  set far [far_resized $eco_move_bound]
  if {![llength $far]} break
  if {$pass > 6} {
    error "eco: [llength $far] resized cells still over $eco_move_bound um from their place after six passes"
  }
  set free {}
  foreach item $far {
    lassign $item inst move
    set name [$inst getName]
    lassign [dict get $before $name] location orient old
    set now [[$inst getMaster] getName]
    set size [expr {$pass == 1 ? $now : [smaller_master $now $old]}]
    puts [format "eco: pass %d, %s (%s, was %s) moved %.1f um, back to its place as %s" \
      $pass $name $now $old $move $size]
    $inst swapMaster [[ord::get_db] findMaster $size]
    $inst setLocation {*}$location
    $inst setOrient $orient
    if {![dict exists $adjusted $name]} {
      dict set adjusted $name [list $old $now]
    }
    set free [dict merge $free [neighbours $inst $eco_room_radius]]
  }
  puts "eco: pass $pass, [dict size $free] unchanged cells near them may move aside"
}
set aside 0
set aside_max 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] location orient master
  if {$master ne [[$inst getMaster] getName] || [dict exists $::eco_moved_cells $name]} continue
  lassign $location x0 y0
  lassign [$inst getLocation] x y
  set move [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
  if {$move > 0} {
    incr aside
    set aside_max [expr {max($aside_max, $move)}]
  }
}
puts [format "eco: %d unchanged cells moved aside, by up to %.1f um" $aside $aside_max]
set sizes {kept 0 smaller 0 old 0}
dict for {name change} $adjusted {
  lassign $change old wanted
  set master [[[$block findInst $name] getMaster] getName]
  dict incr sizes [expr {$master eq $wanted ? "kept" : $master eq $old ? "old" : "smaller"}]
}
puts [format "eco: legalised, of %d resized cells put back in place %d kept their size, %d a smaller one and %d the old one; setup %.3f ns, hold %.3f ns (changed nets estimated)" \
  [dict size $adjusted] [dict get $sizes kept] [dict get $sizes smaller] [dict get $sizes old] [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -end_incremental

# The router's last antenna round can leave a net over its ratio.
if {$antennas_before} {
  repair_antennas
}

# Nets to route again
# Every net of a new, moved, flipped or resized cell, and every net whose
# pins changed, loses its wires. So does every net on an SRAM or pad pin,
# since the router cannot read back its own wires to those off-grid pins
# (DRT-1010, non-orthogonal wire) and stops.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set now [list [$inst getLocation] [$inst getOrient] [$master getName]]
  if {![$master isBlock] && ![$master isPad]
      && [dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr rewired
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, $rewired of them with changed pins only"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) == 1} {
  puts "eco: stopped before routing"
  exit 0
}

# Routing of the touched nets, then antenna rounds as in the main route
# With the router's default number of access points a pin, the reroute
# stopped on pins of cells that the ECO had not touched (DRT-1231 at
# u_core/u_sequencer1/_2910_/A1, and at u_core/u_reorder_buffer1/_10830_/Y
# once the first one's neighbours were stripped), since the wires around
# them blocked every access point it had. With eight it routed run 8's ECO to
# no violation.
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -min_access_points 8]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  set antennas [check_antennas]
  puts "eco: antenna round $round, $antennas nets"
  if {$antennas == 0} break
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_3_eco.sdc
