# Scan chains, stitched by clock domain and placed location

# ORFS sources hook scripts inside a proc, so state shared with the procs
# below lives in the global namespace.
set ::scan_block [ord::get_db_block]
set ::scan_clock_cache [dict create]

proc scan_pad_port {inst} {
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a net
# The walk goes back through buffers, delay cells, inverters and clock gates
# to an input pad, and the domain is the port behind that pad. It returns the
# port and the number of inversions on the way, or an empty list.
proc scan_clock_source {net} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $::scan_clock_cache $net]} {
    return [dict get $::scan_clock_cache $net]
  }
  set source {}
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_IOPadIn {
        set port [scan_pad_port $inst]
        if {$port ne ""} {
          set source [list $port 0]
        }
      }
      sg13g2_buf_* - sg13g2_dlygate* - sg13g2_dlyb_* {
        set source [scan_clock_source [[$inst findITerm A] getNet]]
      }
      sg13g2_inv_* {
        set source [scan_clock_source [[$inst findITerm A] getNet]]
        if {[llength $source]} {
          set source [list [lindex $source 0] [expr {[lindex $source 1] + 1}]]
        }
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set source [scan_clock_source [[$inst findITerm CLK] getNet]]
      }
    }
  }
  dict set ::scan_clock_cache $net $source
  return $source
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine order
# Cells are cut into horizontal bands and walked along x, turning at the end
# of each band. A band about 1.7 cell pitches high keeps the mean step
# shortest, with the vertical jitter inside a band as long as the step
# along it.
proc scan_serpentine {cells} {
  set count [llength $cells]
  if {$count < 2} {
    return [lmap cell $cells {lindex $cell 0}]
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1)}]
  set pitch [expr {sqrt(double($width) * $height / $count)}]
  set bands [expr {max(1, int(round($height / (1.7 * $pitch))))}]
  set band_height [expr {double($height) / $bands}]

  set rows [dict create]
  foreach cell $cells {
    set band [expr {min($bands - 1, int(([lindex $cell 2] - $y_min) / $band_height))}]
    dict lappend rows $band $cell
  }
  set order {}
  foreach band [lsort -integer [dict keys $rows]] {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach cell [lsort -integer $direction -index 1 [dict get $rows $band]] {
      lappend order [lindex $cell 0]
    }
  }
  return $order
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_can_end {inst} {
  return [expr {![string match meta* [lindex [split [$inst getName] /] end]] && ![$inst isFixed]}]
}

set block $::scan_block

# Rough placement
# ORFS skips its placement without IOs once every pin is placed, as the pad
# ring leaves them, so the cells have no location here yet. A quick global
# placement gives the order, and the main one later starts afresh with the
# scan nets in.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "scan stitching: $unplaced cells unplaced, placing them without IOs first"
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Ports and their pads
set pads [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set port [scan_pad_port $inst]
    if {$port ne ""} {
      dict set pads $port $inst
    }
  }
}
if {![dict exists $pads scan_en]} {
  error "scan stitching: no pad found for scan_en"
}
set scan_enable [scan_net_of [[dict get $pads scan_en] findITerm p2c] scan_enable]

# Chains: domain, scan input net and the multiplexer in front of the scan output
set domains {core_clk core_clk core_clk core_clk vclk rx_clk0 rx_clk1 hclk}
set chain_count [llength $domains]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "host_in_data\[$chain\]" "host_out_data\[$chain\]"] {
    if {![dict exists $pads $port]} {
      error "scan stitching: no pad found for $port"
    }
  }
  set in_pad [dict get $pads "host_in_data\[$chain\]"]
  set scan_in($chain) [[$in_pad findITerm p2c] getNet]
  if {$scan_in($chain) eq "NULL"} {
    error "scan stitching: [$in_pad getName] has no core-side net"
  }

  set out_pad [dict get $pads "host_out_data\[$chain\]"]
  set mux "NULL"
  set c2p [[$out_pad findITerm c2p] getNet]
  if {$c2p ne "NULL"} {
    set driver [scan_driver $c2p]
    if {$driver ne "NULL"} {
      set mux [$driver getInst]
    }
  }
  if {$mux eq "NULL" || [$mux findITerm A1] eq "NULL" || ![string match *scan_out_mux* [$mux getName]]} {
    error "scan stitching: [$out_pad getName] is not driven by a scan_out_mux cell"
  }
  set out_mux($chain) $mux
  set out_point($chain) [scan_centre $mux]
  puts "scan chain $chain: in [$in_pad getName] ([$scan_in($chain) getName]), out [$mux getName] ([[$mux getMaster] getName]) to [$out_pad getName]"
}

# Scan flops by domain
set flops [dict create]
set lost {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  incr flop_count
  set source [scan_clock_source [[$inst findITerm CLK] getNet]]
  if {[llength $source] == 0 || [lindex $source 0] ni $domains} {
    lappend lost "[$inst getName] (clock from [expr {[llength $source] ? [lindex $source 0] : {no pad}}])"
    continue
  }
  if {[lindex $source 1] % 2} {
    lappend lost "[$inst getName] (inverted [lindex $source 0])"
    continue
  }
  lassign [scan_centre $inst] x y
  dict lappend flops [lindex $source 0] [list $inst $x $y]
}
if {[llength $lost]} {
  foreach line [lrange $lost 0 9] {
    puts "scan stitching: no clock domain for $line"
  }
  error "scan stitching: [llength $lost] scan flops have no clock domain"
}

# Regions
# core_clk is cut into four regions of equal count, west and east halves by
# x, each split into south and north by y.
set regions [dict create]
if {[dict exists $flops core_clk]} {
  set cells [lsort -integer -index 1 [dict get $flops core_clk]]
  set half [expr {[llength $cells] / 2}]
  set region 0
  foreach side [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] {
    set side [lsort -integer -index 2 $side]
    set quarter [expr {[llength $side] / 2}]
    dict set regions $region [lrange $side 0 [expr {$quarter - 1}]]
    dict set regions [expr {$region + 1}] [lrange $side $quarter end]
    incr region 2
  }
}
for {set chain 4} {$chain < $chain_count} {incr chain} {
  set domain [lindex $domains $chain]
  dict set regions $chain [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : {}}]
}

# Order
# Each chain ends at whichever end lies nearer its multiplexer, so that the
# long wire from a region far from the host pins hangs on the input pad's net
# rather than on a flop's Q where it can.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [scan_serpentine [dict get $regions $chain]]
  if {[llength $order] == 0} {
    error "scan stitching: chain $chain ([lindex $domains $chain]) has no flops"
  }
  if {[scan_distance [scan_centre [lindex $order 0]] $out_point($chain)] <
      [scan_distance [scan_centre [lindex $order end]] $out_point($chain)]} {
    set order [lreverse $order]
  }

  # A chain must not end on a synchronizer's first stage, which the crossing
  # check rejects, nor on a fixed pin cell. Design repair upsizes the tail to
  # drive the wire to the multiplexer, and a pin cell at the end of a row no
  # longer fits once upsized. The last flop that is neither moves to the tail.
  if {![scan_can_end [lindex $order end]]} {
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && ![scan_can_end [lindex $order $index]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan stitching: chain $chain holds only synchronizer first stages and fixed cells"
    }
    set last [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $last]
  }
  set chain_order($chain) $order
}

# Stitching
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous $scan_in($chain)
  foreach inst $chain_order($chain) {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [scan_net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
  }

  set a1 [$out_mux($chain) findITerm A1]
  if {[$a1 getNet] ne "NULL"} {
    $a1 disconnect
  }
  $a1 connect $previous
}

# Tie cells that no longer drive anything
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend nets $net
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan stitching: removed $removed tie cells without loads"

# Every scan flop stitched
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] ne $scan_enable} {
    lappend loose [$inst getName]
  }
}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr total [llength $chain_order($chain)]
}
if {[llength $loose] || $total != $flop_count} {
  error "scan stitching: [llength $loose] scan flops unstitched (such as [lindex $loose 0]), $total of $flop_count in chains"
}

# Summary
# The lengths are kept in the database as well, for the shift simulation.
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chain_order($chain)
  set length [llength $order]
  set line [format "%d %s %d %s %s" $chain [lindex $domains $chain] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
  lappend lines $line
  puts [format "scan chain %d  %-8s %5d flops  first %s  last %s" $chain [lindex $domains $chain] $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  set property [odb::dbIntProperty_find $block "scan_chain_$chain"]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block "scan_chain_$chain" $length
  } else {
    $property setValue $length
  }
}
puts "scan stitching: $total flops in $chain_count chains"
if {[info exists ::env(RESULTS_DIR)]} {
  set file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
  puts $file "# chain domain length first last"
  puts $file [join $lines "\n"]
  close $file
}
