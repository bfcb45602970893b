# Liberty view on the board: each port timed against one mode's SDC, in OpenSTA

set lib_file $::env(VIEWS_LIB)
set sdc_file $::env(VIEWS_SDC)
set failures 0

proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  incr failures [expr {!$ok}]
}

# Reader warnings
# OpenSTA reads on past a timing group that it drops, so every warning is
# printed with the result.
sta::redirect_string_begin
set read_error [catch {read_liberty $lib_file} message]
set read_log [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $read_log "\n"] {^(Warning|Error)}]
set cell [expr {$read_error ? {} : [get_lib_cells -quiet */baddeck_pg]}]
verdict [expr {!$read_error && [llength $cell] == 1}] \
  "[file tail $lib_file] reads with [llength $warnings] warnings[expr {$read_error ? ": $message" : ""}]"
foreach line $warnings {
  puts "      $line"
}
if {$failures} {
  exit 1
}

# Board around the chip
# OpenSTA links only a Verilog top, so a wrapper with the cell's own ports
# carries the SDC.
set wrapper [file join $::env(VIEWS_WORK) board_[file rootname [file tail $lib_file]].v]
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  # Supplies are pg_pins, which scripts/views/check.sh checks, and no signal.
  if {[get_property $port direction] in {power ground}} continue
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set out [open $wrapper w]
puts $out "module board ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
puts $out [join $declarations "\n"]
puts $out "  baddeck_pg chip ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design board

# Mode
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_log [sta::redirect_string_end]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {^(Warning|Error)}]
verdict [expr {![llength $sdc_warnings]}] "[file tail $sdc_file] applies with [llength $sdc_warnings] warnings"
foreach line $sdc_warnings {
  puts "      $line"
}
set_propagated_clock [all_clocks]
set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]

# Ports
# A port that the SDC holds at a constant has no timing in this mode and is
# listed as held. Every other port needs an arc of the model.
proc worst_slack {port delay} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks [lmap path [find_timing_paths $option $port -path_delay $delay] {get_property $path slack}]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc ns {slack} {
  if {$slack eq ""} {
    return "-"
  }
  return [format %.3f $slack]
}

# Arcs of the model, counted at both ends
# An arc from a pin to itself (what the model writer makes of a generated
# clock on an output) is not counted.
set arc_count [dict create]
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells chip]]] {
  set ends [lsort -unique [lmap end {from_pin to_pin} {get_full_name [get_property $edge $end]}]]
  if {[llength $ends] == 2} {
    foreach end $ends {
      dict incr arc_count $end
    }
  }
}

set worst_setup {}
set worst_hold {}
set unarced {}
puts [format "      %-18s %-6s %5s %9s %9s" port dir arcs setup hold]
set board_ports [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set board_ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $board_ports]] {
  set port [dict get $board_ports $name]
  set direction [get_property $port direction]
  set held [sta::pin_case_logic_value [sta::find_pin $name]]
  set arcs [expr {[dict exists $arc_count chip/$name] ? [dict get $arc_count chip/$name] : 0}]
  if {$held ne "X" && $held ne ""} {
    puts [format "      %-18s %-6s %5d   held at %s by the SDC" $name $direction $arcs $held]
    continue
  }
  if {!$arcs} {
    lappend unarced $name
  }
  if {$name in $clock_ports} {
    puts [format "      %-18s %-6s %5d   clock" $name $direction $arcs]
    continue
  }
  set setup [worst_slack $port max]
  set hold [worst_slack $port min]
  foreach {slack worst} [list $setup worst_setup $hold worst_hold] {
    if {$slack ne "" && ([set $worst] eq "" || $slack < [lindex [set $worst] 0])} {
      set $worst [list $slack $name]
    }
  }
  puts [format "      %-18s %-6s %5d %9s %9s" $name $direction $arcs [ns $setup] [ns $hold]]
}
verdict [expr {![llength $unarced]}] "[llength $unarced] ports without an arc[expr {[llength $unarced] ? ": [join $unarced {, }]" : ""}]"

# Forwarded clocks
# A clock generated on an output takes its edges from the model's arcs into
# that output. An edge-triggered arc carries tables for both output edges
# from each master edge, one of them with no path behind it, so only
# combinational arcs with the sense that the SDC gives the clock against its
# master are accepted.
proc clock_sense {clock master} {
  lassign [$master waveform] rise fall
  set first [lindex [$clock waveform] 0]
  set tolerance [expr {1e-3 * [$master period]}]
  if {abs([$clock period] - [$master period]) > $tolerance} {
    return ""
  } elseif {abs($first - $rise) < $tolerance} {
    return positive_unate
  } elseif {abs($first - $fall) < $tolerance} {
    return negative_unate
  }
  return ""
}

foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "output"} continue
    set pin [get_pins chip/[get_full_name $source]]
    set arcs 0
    set wrong {}
    foreach edge [get_timing_edges -to $pin] {
      set from [get_property $edge from_pin]
      if {$from eq $pin} continue
      incr arcs
      set masters [get_property $from clocks]
      set sense [expr {[llength $masters] == 1 ? [clock_sense $clock $masters] : ""}]
      if {[$edge role] ne "combinational" || [get_property $edge sense] ne $sense} {
        set needed [expr {$sense eq "" ? "no arc from there" : "combinational $sense"}]
        set edges [lsort -unique [lmap arc [$edge timing_arcs] {$arc from_edge}]]
        lappend wrong "[$edge to_string] from [join $edges {, }], sense [get_property $edge sense], needs $needed"
      }
    }
    set port [get_full_name $source]
    verdict [expr {$arcs && ![llength $wrong]}] [expr {$arcs
      ? "[llength $wrong] of $arcs arcs into $port not combinational in the sense of generated clock [get_name $clock]"
      : "no arc into $port, where clock [get_name $clock] is generated"}]
    foreach line $wrong {
      puts "      $line"
    }
  }
}

foreach {label worst} [list setup $worst_setup hold $worst_hold] {
  if {$worst eq ""} {
    puts "INFO  no port path is checked for $label"
  } else {
    puts [format "INFO  worst port %s slack %.3f ns at %s" $label {*}$worst]
  }
}
exit [expr {$failures ? 1 : 0}]
