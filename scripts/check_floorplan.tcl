# Floorplan and scan targets of a placed database

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/outline.tcl
source $project/flow/ring.tcl

set findings 0
proc fail {message} {
  global findings
  puts "FAIL  $message"
  incr findings
}
proc pass {message} {
  puts "ok    $message"
}

# Known misses, one a line: a target's name and the reason it is missed. A
# listed miss is reported and not counted, and a listed target that passes is
# a finding, so the list cannot outlive its miss.
set listed [dict create]
set misses_file [file join $project scripts check_floorplan.misses]
if {[file exists $misses_file]} {
  set handle [open $misses_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> target reason]} {
      error "unreadable line in $misses_file: $line"
    }
    dict set listed $target $reason
  }
  close $handle
}
proc miss {target message} {
  global listed
  if {[dict exists $listed $target]} {
    puts "MISS  $message (listed: [dict get $listed $target])"
    dict set listed $target seen
  } else {
    fail $message
  }
}
proc listed_pass {target message} {
  global listed
  if {[dict exists $listed $target]} {
    fail "$message, but $target is listed as missed in scripts/check_floorplan.misses: remove the row"
    dict unset listed $target
  } else {
    pass $message
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc centre_x {box} {
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc centre_y {box} {
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A test case edits the database before it is judged.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "applying [file tail $::env(CHECK_EDIT)]"
  source $::env(CHECK_EDIT)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_side [um [$die dx]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
if {abs($die_side - $outline::die_side) > 0.01 || abs([um [$die dy]] - $outline::die_side) > 0.01} {
  fail "die is [um [$die dx]] x [um [$die dy]] um, the outline gives $outline::die_side um"
} else {
  pass "die $die_side um square"
}
if {abs($core_width - $outline::core_width) > 0.01 || abs($core_height - $outline::core_height) > 0.01} {
  fail "core is $core_width x $core_height um, the outline gives $outline::core_width x $outline::core_height um"
} elseif {abs($core_width - $core_height) > 0.005 * $core_width} {
  fail "core is $core_width x $core_height um, not square"
} else {
  pass "core $core_width x $core_height um"
}

# Utilization
# Cells and macros over the core. Before the clock trees and repair, the
# placed cells are scaled by the growth that the outline allows for.
set cell_area 0.0
set macro_area 0.0
set macros {}
set pads {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    }
    PAD* {
      if {[string match sg13g2_IOPad* [$master getName]]} {
        lappend pads $inst
      }
    }
    CORE* {
      if {[$master getName] ni {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}} {
        set cell_area [expr {$cell_area + $area}]
      }
      if {[string match sg13g2_*df* [$master getName]]} {
        lappend registers $inst
      }
    }
  }
}
# CHECK_FINAL=1 judges a routed layout as it is.
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
set growth [expr {$final ? 1.0 : $outline::growth}]
set utilization [expr {($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]
set measured [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, %.1f %% as placed)" \
  [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $measured}]]
if {abs($utilization - $outline::utilization) > 0.03} {
  miss utilization "$summary, target [expr {100 * $outline::utilization}] % +-3"
} else {
  listed_pass utilization $summary
}

# Macros: orientation, keep-outs and channels
set halo 40.0
set channel 60.0
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, the plan has 9"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is [$inst getOrient]: only R0 and MX keep its pin edge level and its supply columns upright"
    continue
  }

  # Pin side, from the signal pins' shapes, and where the cells that take the
  # macro's read data lie. The read path is the one with no slack to spare.
  set pin_y 0.0
  set pin_count 0
  set near 0
  set far 0
  set centre [centre_y $box]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin_y [expr {$pin_y + [centre_y [$iterm getBBox]]}]
    incr pin_count
  }
  set facing [expr {$pin_y / max($pin_count, 1) < $centre ? "south" : "north"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] getType] ne "CORE"} continue
      set side [expr {[centre_y [$cell getBBox]] < $centre ? "south" : "north"}]
      if {$side eq $facing} {
        incr near
      } else {
        incr far
      }
    }
  }
  if {$near + $far == 0} {
    fail "$name drives no cells"
  } elseif {$far > $near} {
    fail "$name faces $facing, but $far of the [expr {$near + $far}] cells that take its read data lie behind it"
  } else {
    pass "$name [$inst getOrient], pins $facing, $near of [expr {$near + $far}] read-data loads in front"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]]
    set dy [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]]
    if {max($dx, $dy) < $channel} {
      fail [format "%s and %s are %.1f um apart, less than the %.0f um channel" [$first getName] [$second getName] [expr {max($dx, $dy)}] $channel]
    }
  }
}

# Keep-outs
# No row reaches into a halo, and a hard blockage covers each one, so that
# neither the global placer nor legalization can put a cell there. Once the
# cells are legal (CHECK_FINAL), each one is held to the halo as well.
proc in_halo {box macro halo} {
  set keep [$macro getBBox]
  set margin [ord::microns_to_dbu [expr {$halo - 0.5}]]
  return [expr {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
                [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin}]
}
set keep_out_findings $findings
foreach macro $macros {
  set reaching 0
  foreach row [$block getRows] {
    if {[in_halo [$row getBBox] $macro $halo]} {
      incr reaching
    }
  }
  if {$reaching} {
    fail "$reaching rows reach into the halo of [$macro getName]"
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [ord::microns_to_dbu $halo]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {[$area xMin] <= max([$box xMin] - $margin, [$core xMin]) && [$area yMin] <= max([$box yMin] - $margin, [$core yMin]) &&
        [$area xMax] >= min([$box xMax] + $margin, [$core xMax]) && [$area yMax] >= min([$box yMax] + $margin, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no hard placement blockage covers the halo of [$macro getName]"
  }
}
if {$final} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach macro $macros {
      if {[in_halo [$inst getBBox] $macro $halo]} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$findings == $keep_out_findings} {
  pass "rows and blockages keep $halo um clear round each macro, macros at least $channel um apart"
}

# Pads: side, order and offset from the die edge
set sides [dict create west {} south {} east {} north {}]
foreach inst $pads {
  set box [$inst getBBox]
  set distance [dict create \
    west [um [$box xMin]] east [expr {$die_side - [um [$box xMax]]}] \
    south [um [$box yMin]] north [expr {$die_side - [um [$box yMax]]}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  if {abs([dict get $distance $side] - $outline::io_offset) > 0.01} {
    fail "[$inst getName] is [dict get $distance $side] um in from the $side edge, not $outline::io_offset um"
  }
  set along [expr {$side in {west east} ? [centre_y $box] : [centre_x $box]}]
  dict lappend sides $side [list $along [$inst getName]]
}
foreach side {west south east north} {
  set placed {}
  foreach pad [lsort -real -index 0 [dict get $sides $side]] {
    lappend placed [lindex $pad 1]
  }
  set planned [dict get $::ring::order $side]
  if {$placed ne $planned} {
    fail "$side side holds [llength $placed] pads out of the planned order: $placed"
  } else {
    pass "$side side: [llength $placed] pads in planned order"
  }
}

# Scan heads
# A chain's first flop takes host_in_data only at the 25 MHz shift clock, so
# it may lie anywhere in its region, as may the buffers that repair puts in
# front of it.
proc scan_head_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst findITerm X] getNet] eq "NULL"} {
    return 0
  }
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {$load ne [$inst findITerm X] && ![scan_head_only $load]} {
      return 0
    }
  }
  return 1
}

# Pin cells
# The register or gate on the core side of each data pad sits beside it, that
# is the loads of an input pad and the driver of an output pad.
set reach 120.0
set far_cells {}
foreach pad $pads {
  if {[$pad getName] in {u_pad_core_clk u_pad_vclk u_pad_hclk u_pad_rx_clk0 u_pad_rx_clk1 u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_start}} continue
  set pad_x [centre_x [$pad getBBox]]
  set pad_y [centre_y [$pad getBBox]]
  foreach iterm [$pad getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {p2c c2p} || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {$cell eq $pad || [[$cell getMaster] getType] ne "CORE"} continue
      if {$pin eq "c2p" && ![$other isOutputSignal]} continue
      if {$pin eq "p2c" && [scan_head_only $other]} continue
      set distance [expr {abs([centre_x [$cell getBBox]] - $pad_x) + abs([centre_y [$cell getBBox]] - $pad_y) - $outline::io_length / 2}]
      if {$distance > $reach} {
        lappend far_cells [format "%s %.0f um from %s" [$cell getName] $distance [$pad getName]]
      }
    }
  }
}
if {[llength $far_cells]} {
  fail "[llength $far_cells] pin cells lie over $reach um from their pads, such as [lindex $far_cells 0]"
} else {
  pass "every data pad's pin cell within $reach um of its pad"
}

# Registers are scan flops
set plain {}
foreach inst $registers {
  if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain]} {
  fail "[llength $plain] registers are not sg13g2_sdfrbp or sg13g2_sdfrbpq scan flops, such as [lindex $plain 0]"
} else {
  pass "[llength $registers] registers, all sg13g2_sdfrbp or sg13g2_sdfrbpq"
}

# Scan chains
# Each chain is traced back from the multiplexer in front of host_out_data[k]
# through the flops' SCD pins to host_in_data[k]. Buffers and delay cells
# that repair may add on the way are looked through.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      return [driver_of [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  return NULL
}

proc port_of_pad {inst} {
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Clock domain of a net: the port behind the input pad reached through
# buffers, inverters and clock gates, with the count of inversions
set clock_cache [dict create]
proc clock_domain {net} {
  global clock_cache
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $clock_cache $net]} {
    return [dict get $clock_cache $net]
  }
  set domain {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_IOPadIn {
        set domain [list [port_of_pad $inst] 0]
      }
      sg13g2_buf_* - sg13g2_dlygate* - sg13g2_dlyb_* {
        set domain [clock_domain [[$inst findITerm A] getNet]]
      }
      sg13g2_inv_* {
        set domain [clock_domain [[$inst findITerm A] getNet]]
        if {[llength $domain]} {
          set domain [list [lindex $domain 0] [expr {[lindex $domain 1] + 1}]]
        }
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
      }
    }
  }
  dict set clock_cache $net $domain
  return $domain
}

set pad_of [dict create]
foreach inst $pads {
  set port [port_of_pad $inst]
  if {$port ne ""} {
    dict set pad_of $port $inst
  }
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict set scan_flops $inst 1
  }
}
set scan_enable "NULL"
if {[dict exists $pad_of scan_en]} {
  set scan_enable [[dict get $pad_of scan_en] findITerm p2c]
}

set chain_domains {core_clk core_clk core_clk core_clk vclk rx_clk0 rx_clk1 hclk}
set in_chain [dict create]
set enable_source [dict create]
set chain_findings $findings
for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
  set in_port "host_in_data\[$chain\]"
  set out_port "host_out_data\[$chain\]"
  if {![dict exists $pad_of $in_port] || ![dict exists $pad_of $out_port]} {
    fail "chain $chain: no pad for $in_port or $out_port"
    continue
  }
  set scan_in [[dict get $pad_of $in_port] findITerm p2c]
  set mux_pin [driver_of [[[dict get $pad_of $out_port] findITerm c2p] getNet]]
  if {$mux_pin eq "NULL" || ![string match *scan_out_mux* [[$mux_pin getInst] getName]]} {
    fail "chain $chain: $out_port is not driven by the scan_out_mux"
    continue
  }

  set source [driver_of [[[$mux_pin getInst] findITerm A1] getNet]]
  set length 0
  set domains {}
  set broken ""
  set tail ""
  set previous [$mux_pin getInst]
  while {$source ne $scan_in} {
    if {$source eq "NULL"} {
      set broken "the scan input of [$previous getName] has no driver, $length flops from the tail"
      break
    }
    set inst [$source getInst]
    if {![dict exists $scan_flops $inst] || [[$source getMTerm] getName] ne "Q"} {
      set broken "[$inst getName]/[[$source getMTerm] getName] drives the scan path, not a scan flop's Q, $length flops from the tail"
      break
    }
    if {[dict exists $in_chain $inst]} {
      set broken "[$inst getName] is already in chain [dict get $in_chain $inst]"
      break
    }
    dict set in_chain $inst $chain
    if {$length == 0} {
      set tail $inst
    }
    incr length

    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {[llength $domain] == 0} {
      fail "chain $chain: no clock domain for [$inst getName]"
    } else {
      if {[lindex $domain 1] % 2} {
        fail "chain $chain: [$inst getName] is clocked by inverted [lindex $domain 0]"
      }
      if {[lindex $domain 0] ni $domains} {
        lappend domains [lindex $domain 0]
      }
    }
    set enable [[$inst findITerm SCE] getNet]
    if {![dict exists $enable_source $enable]} {
      dict set enable_source $enable [driver_of $enable]
    }
    if {[dict get $enable_source $enable] ne $scan_enable} {
      fail "chain $chain: SCE of [$inst getName] is not on scan_en"
    }
    set source [driver_of [[$inst findITerm SCD] getNet]]
    set previous $inst
  }

  if {$broken ne ""} {
    fail "chain $chain: broken, $broken"
    continue
  }
  if {$length == 0} {
    fail "chain $chain: $in_port reaches $out_port through no flop"
    continue
  }
  if {$domains ne [list [lindex $chain_domains $chain]]} {
    fail "chain $chain: clocked by [join $domains {, }], the plan gives [lindex $chain_domains $chain]"
  }
  if {[string match meta* [lindex [split [$tail getName] /] end]]} {
    fail "chain $chain: ends on the synchronizer stage [$tail getName]"
  }
  set recorded [odb::dbIntProperty_find $block "scan_chain_$chain"]
  if {$recorded ne "NULL" && [$recorded getValue] != $length} {
    fail "chain $chain: $length flops, the stitcher recorded [$recorded getValue]"
  }
  pass "chain $chain: $length flops on [join $domains {, }], $in_port to $out_port"
}
set outside [expr {[dict size $scan_flops] - [dict size $in_chain]}]
if {$outside} {
  set example ""
  foreach inst [dict keys $scan_flops] {
    if {![dict exists $in_chain $inst]} {
      set example [$inst getName]
      break
    }
  }
  fail "$outside of [dict size $scan_flops] scan flops are in no chain, such as $example"
} elseif {$findings == $chain_findings} {
  pass "all [dict size $scan_flops] scan flops in chains, SCE on scan_en"
}

# Routing layers
set tech [ord::get_db_tech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
if {[$block getMaxRoutingLayer] > 5} {
  fail "signals may route up to $top, above Metal5"
} else {
  pass "signal routing $bottom to $top"
}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[info exists ::env($variable)] && [[$tech findLayer $::env($variable)] getRoutingLevel] > 5} {
    fail "the flow sets $variable to $::env($variable)"
  }
}

dict for {target state} $listed {
  if {$state ne "seen"} {
    fail "$target is listed in scripts/check_floorplan.misses but is no target of this check"
  }
}

if {$findings} {
  puts "check_floorplan: $findings findings"
  exit 1
}
puts "check_floorplan: pass"
