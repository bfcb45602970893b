# Clock tree procedures shared by the tree's post-processing
# (flow/cts_post.tcl) and the clock ECO (flow/eco_clock.tcl)

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc worst_slew {iterm} {
  set pin [sta_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc output_fanout {iterm} {
  set count 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Clock slew
# Run 9's tree left leaf nets spread over up to 1 mm, with 313 ps at their
# registers at the typical corner against a limit of 150 ps. At slow the same
# pins read 1.27 to 1.93 times their typical slew, so every core_clk net with
# a register over 190 ps at slow is split by position into groups no wider
# than 250 um (half perimeter), each behind a buf_8 at its centre. Every group
# gets a buffer, so that the registers of one net stay together. The changed
# nets are estimated again by the command prefix given.
set ::slew_limit 0.190
set ::group_span [ord::microns_to_dbu 250]
set ::split_count 0

proc split_groups {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_groups [lrange $sorted $half end] $span]]
}

proc split_slow_nets {stage prefix estimate} {
  set block [ord::get_db_block]
  set slow_nets {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[worst_slew $iterm] > $::slew_limit} {
      dict set slow_nets [[$iterm getNet] getName] 1
    }
  }

  set added 0
  set changed {}
  foreach name [lsort [dict keys $slow_nets]] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_location $iterm] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set groups [split_groups $loads $::group_span]
    if {[llength $groups] < 2} continue
    lappend changed $name
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [ord::dbu_to_microns [expr {round($x / [llength $group])}]]
      set y [ord::dbu_to_microns [expr {round($y / [llength $group])}]]
      set buffer_name "${prefix}[incr ::split_count]"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {sta_pin [lindex $load 0]}] \
        -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
      lappend changed [[[lindex $group 0 0] getNet] getName]
      incr added
    }
  }
  if {[llength $changed]} {
    {*}$estimate $changed
  }
  puts "clock slew $stage, [dict size $slow_nets] nets over [expr {$::slew_limit * 1000}] ps at slow, $added buffers added"
}

