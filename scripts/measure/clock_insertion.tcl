# MEASURE_DB=DB.odb MEASURE_SPEF=FILE|none MEASURE_CORNER=slow|fast MEASURE_OUT=DIR [MEASURE_SDC=SDC] [MEASURE_EDIT=CASE.tcl] \
#   openroad -no_init -exit scripts/measure/clock_insertion.tcl   (core_clk insertion, clock skews; exits 1 on a miss)

source [file join [file dirname [info script]] load_timing.tcl]

# Figures carry the constraints' OCV derates. The late arrival is judged
# against the ceiling and the early one against the floor. A skew pairs the
# late arrival at one pin with the early arrival at another, less the
# common-path credit (late minus early) at the pin where their clock paths part.

set table [open $out/clock_insertion_$corner.csv w]
puts $table "clock,pins,min_ns,mean_ns,max_ns,skew_ns,target,verdict"
set pin_table [open $out/clock_pins_$corner.csv w]
puts $pin_table "clock,pin,early_ns,late_ns"

proc arrival {pin kind edge} {
  set value [get_property $pin arrival_${kind}_$edge]
  if {![string is double -strict $value]} {
    error "no $kind $edge clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Clock tree cells by sense; any other cell on a clock path stops the check.
proc cell_sense {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^sg13g2_inv_} $master]} {
    return 1
  }
  if {[regexp {^sg13g2_(buf_|dlygate|slgcp_|lgcp_|mux2_|IOPadIn)} $master]} {
    return 0
  }
  error "unknown cell $master on the clock path at [get_full_name $pin]"
}

# Clock path of a register clock pin, walked back to the clock's port. Each
# step is a load pin to its net's driver, then a driver to the input of its
# cell that carries the clock. Nodes are keyed by full name.
proc clock_parent {clock pin kind} {
  global parent_of
  set name [get_full_name $pin]
  if {[dict exists $parent_of $name]} {
    return [dict get $parent_of $name]
  }
  if {$kind eq "load"} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $drivers] == 1} {
      set parent [lindex $drivers 0]
    } elseif {[llength $drivers] == 0 && [llength $ports] == 1} {
      set parent ""
    } else {
      error "[get_full_name $pin]: [llength $drivers] drivers on [get_full_name $net]"
    }
  } else {
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      foreach carried [get_property $input clocks] {
        if {[get_name $carried] eq $clock} {
          lappend inputs $input
          break
        }
      }
    }
    if {[llength $inputs] != 1} {
      error "[get_full_name $pin]: [llength $inputs] inputs of its cell carry $clock"
    }
    set parent [lindex $inputs 0]
  }
  dict set parent_of $name [list $parent [expr {$parent eq "" ? "" : [get_full_name $parent]}]]
  return [dict get $parent_of $name]
}

# Figures of one clock over a set of register clock pins
proc spread {clock pins} {
  global pin_table parent_of
  if {[llength $pins] == 0} {
    error "no register clock pins for $clock"
  }
  set parent_of [dict create]
  set roots [dict create]
  set node_kind [dict create]
  set children [dict create]
  set node_pin [dict create]
  set late [dict create]
  set early [dict create]
  set sum 0.0
  set min_early ""
  set max_late ""
  foreach pin $pins {
    set name [get_full_name $pin]
    set sink_late [arrival $pin max rise]
    set sink_early [arrival $pin min rise]
    puts $pin_table "$clock,$name,[ns $sink_early],[ns $sink_late]"
    set sum [expr {$sum + $sink_late}]
    if {$min_early eq "" || $sink_early < [lindex $min_early 0]} {
      set min_early [list $sink_early $name]
    }
    if {$max_late eq "" || $sink_late > [lindex $max_late 0]} {
      set max_late [list $sink_late $name]
    }
    dict set late $name [list $sink_late $name]
    dict set early $name [list $sink_early $name]

    # Walk up until the path joins one already walked
    set child $pin
    set child_name $name
    set kind load
    while {1} {
      lassign [clock_parent $clock $child $kind] parent parent_name
      if {$parent eq ""} {
        dict set roots $child_name 1
        break
      }
      set kind [expr {$kind eq "load" ? "driver" : "load"}]
      set first [expr {![dict exists $children $parent_name]}]
      dict lappend children $parent_name $child_name
      if {!$first} {
        break
      }
      dict set node_pin $parent_name $parent
      dict set node_kind $parent_name $kind
      set child $parent
      set child_name $parent_name
    }
  }

  # Sense of each node relative to the register pins below it: a node is
  # judged on the edge that becomes the rising edge at its registers.
  set order {}
  set stack [dict keys $roots]
  if {[llength $stack] != 1} {
    error "$clock: [llength $stack] roots in its clock tree"
  }
  set root [lindex $stack 0]
  while {[llength $stack]} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $name
    foreach child [dict get $children $name] {
      if {[dict exists $children $child]} {
        lappend stack $child
      }
    }
  }

  # Latest late and earliest early arrival below each node, and the skew of
  # pairs that part at it
  set skew ""
  set invert [dict create]
  foreach name [lreverse $order] {
    set pin [dict get $node_pin $name]
    set below_late {}
    set below_early {}
    set senses {}
    foreach child [dict get $children $name] {
      lappend below_late [concat [dict get $late $child] [list $child]]
      lappend below_early [concat [dict get $early $child] [list $child]]
      lappend senses [expr {[dict exists $invert $child] ? [dict get $invert $child] : 0}]
    }
    set senses [lsort -unique $senses]
    if {[llength $senses] != 1} {
      error "$clock: registers below [get_full_name $pin] take both edges of it"
    }
    set sense [lindex $senses 0]
    if {[dict get $node_kind $name] eq "load"} {
      set sense [expr {$sense ^ [cell_sense $pin]}]
    }
    dict set invert $name $sense
    set below_late [lsort -real -decreasing -index 0 $below_late]
    set below_early [lsort -real -index 0 $below_early]
    dict set late $name [lrange [lindex $below_late 0] 0 1]
    dict set early $name [lrange [lindex $below_early 0] 0 1]
    if {[llength $below_late] < 2 || [dict get $node_kind $name] ne "driver"} {
      continue
    }
    set edge [expr {[dict get $invert $name] ? "fall" : "rise"}]
    set credit [expr {[arrival $pin max $edge] - [arrival $pin min $edge]}]
    foreach first [lrange $below_late 0 1] {
      foreach second [lrange $below_early 0 1] {
        if {[lindex $first 2] eq [lindex $second 2]} {
          continue
        }
        set value [expr {[lindex $first 0] - [lindex $second 0] - $credit}]
        if {$skew eq "" || $value > [lindex $skew 0]} {
          set skew [list $value [lindex $first 1] [lindex $second 1] $name $credit]
        }
      }
    }
  }
  if {$skew eq ""} {
    set skew [list 0.0 "" "" "" 0.0]
  }
  return [dict create count [llength $pins] \
    min [lindex $min_early 0] min_pin [lindex $min_early 1] \
    max [lindex $max_late 0] max_pin [lindex $max_late 1] \
    mean [expr {$sum / [llength $pins]}] \
    skew [lindex $skew 0] skew_late_pin [lindex $skew 1] skew_early_pin [lindex $skew 2] \
    skew_node [lindex $skew 3] skew_credit [lindex $skew 4]]
}

proc table_row {clock figures target ok} {
  global table
  puts $table [join [list $clock [dict get $figures count] [ns [dict get $figures min]] [ns [dict get $figures mean]] \
    [ns [dict get $figures max]] [ns [dict get $figures skew]] $target [expr {$ok ? "PASS" : "FAIL"}]] ,]
}

proc skew_text {figures} {
  return "late [dict get $figures skew_late_pin] against early [dict get $figures skew_early_pin], parting at [dict get $figures skew_node], credit [ns [dict get $figures skew_credit]]"
}

# core_clk at every flop and SRAM clock pin
set core_pins [all_registers -clock core_clk -clock_pins -edge_triggered]
set flops 0
set srams 0
foreach pin $core_pins {
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$instance getMaster] isBlock]} {
    incr srams
  } else {
    incr flops
  }
}

# Every SRAM clock pin must be among them.
set missing {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^[A-Z]_CLK$} $name]} {
      set pin [get_pins [$instance getName]/$name]
      set names {}
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
      if {[lsearch -exact $names core_clk] < 0} {
        lappend missing [$instance getName]/$name
      }
    }
  }
}
verdict [expr {[llength $missing] == 0}] "core_clk reaches every SRAM clock pin ($srams found[expr {[llength $missing] ? ", not [join $missing {, }]" : ""}])"

set core [spread core_clk $core_pins]
puts "core_clk: $flops flops, $srams SRAM clock pins"
set low 2.5
set high 3.5
set skew_limit 0.6
set window_ok [expr {[dict get $core min] >= $low && [dict get $core max] <= $high}]
set skew_ok [expr {[dict get $core skew] < $skew_limit}]
if {$corner eq "slow"} {
  verdict [expr {[dict get $core min] >= $low}] "core_clk early insertion min [ns [dict get $core min]] ns at [dict get $core min_pin] (at least $low)"
  verdict [expr {[dict get $core max] <= $high}] "core_clk late insertion max [ns [dict get $core max]] ns at [dict get $core max_pin] (at most $high)"
  puts "INFO  core_clk late insertion mean [ns [dict get $core mean]] ns"
  set target "insertion $low to $high and skew under $skew_limit"
  set row_ok [expr {$window_ok && $skew_ok}]
} else {
  puts "INFO  core_clk early insertion min [ns [dict get $core min]], late mean [ns [dict get $core mean]], late max [ns [dict get $core max]] ns (window judged at the slow corner only)"
  set target "skew under $skew_limit"
  set row_ok $skew_ok
}
verdict $skew_ok "core_clk skew [ns [dict get $core skew]] ns (under $skew_limit), [skew_text $core]"
table_row core_clk $core $target $row_ok

# vclk and hclk at their flops
foreach clock {vclk hclk} {
  set figures [spread $clock [all_registers -clock $clock -clock_pins -edge_triggered]]
  set ok [expr {[dict get $figures skew] < 0.5}]
  verdict $ok "$clock skew [ns [dict get $figures skew]] ns over [dict get $figures count] flops, insertion [ns [dict get $figures min]] early to [ns [dict get $figures max]] late (under 0.5), [skew_text $figures]"
  table_row $clock $figures "skew under 0.5" $ok
}

# Receive lanes at their capture registers
foreach lane {0 1} {
  set clock rx_clk$lane
  set pins {}
  foreach port [get_ports [list rx${lane}_data* rx${lane}_strobe]] {
    foreach capture [capture_ends $port max] {
      lassign $capture slack capture_clock pin
      if {$capture_clock ne $clock} {
        error "[get_full_name $port] is captured by $capture_clock, not $clock"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  set figures [spread $clock $pins]
  set ok [expr {[dict get $figures skew] < 0.5}]
  verdict $ok "$clock capture skew [ns [dict get $figures skew]] ns over [dict get $figures count] capture registers, insertion [ns [dict get $figures min]] early to [ns [dict get $figures max]] late (under 0.5), [skew_text $figures]"
  table_row $clock $figures "capture skew under 0.5" $ok
}

close $table
close $pin_table
puts "table: $out/clock_insertion_$corner.csv"
if {$failures > 0} {
  puts "CLOCK INSERTION FAIL ($failures)"
  exit 1
}
puts "CLOCK INSERTION PASS"
