# MEASURE_DB=DB.odb MEASURE_SPEF=FILE|none MEASURE_CORNER=slow|fast MEASURE_OUT=DIR [MEASURE_SDC=SDC] [MEASURE_EDIT=CASE.tcl] \
#   openroad -no_init -exit scripts/measure/clock_insertion.tcl   (core_clk insertion, clock skews; exits 1 on a miss)

source [file join [file dirname [info script]] load_timing.tcl]

# Insertion and skew are the tree's own, so the OCV derates are taken off.
unset_timing_derate

set table [open $out/clock_insertion_$corner.csv w]
puts $table "clock,pins,min_ns,mean_ns,max_ns,skew_ns,target,verdict"
set pin_table [open $out/clock_pins_$corner.csv w]
puts $pin_table "clock,pin,insertion_ns"

# Spread of the clock arrival over a set of clock pins
proc spread {clock pins} {
  global pin_table
  if {[llength $pins] == 0} {
    error "no register clock pins for $clock"
  }
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    lappend values [list $arrival [get_full_name $pin]]
    puts $pin_table "$clock,[get_full_name $pin],[ns $arrival]"
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set first [lindex $values 0]
  set last [lindex $values end]
  return [dict create count [llength $values] \
    min [lindex $first 0] min_pin [lindex $first 1] \
    max [lindex $last 0] max_pin [lindex $last 1] \
    mean [expr {$sum / [llength $values]}] \
    skew [expr {[lindex $last 0] - [lindex $first 0]}]]
}

proc table_row {clock figures target ok} {
  global table
  puts $table [join [list $clock [dict get $figures count] [ns [dict get $figures min]] [ns [dict get $figures mean]] \
    [ns [dict get $figures max]] [ns [dict get $figures skew]] $target [expr {$ok ? "PASS" : "FAIL"}]] ,]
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
  foreach figure {min mean max} {
    set value [dict get $core $figure]
    set where [expr {$figure eq "mean" ? "" : " at [dict get $core ${figure}_pin]"}]
    verdict [expr {$value >= $low && $value <= $high}] "core_clk insertion $figure [ns $value] ns$where ($low to $high)"
  }
  set target "insertion $low to $high and skew under $skew_limit"
  set row_ok [expr {$window_ok && $skew_ok}]
} else {
  puts "INFO  core_clk insertion min [ns [dict get $core min]], mean [ns [dict get $core mean]], max [ns [dict get $core max]] ns (window judged at the slow corner only)"
  set target "skew under $skew_limit"
  set row_ok $skew_ok
}
verdict $skew_ok "core_clk skew [ns [dict get $core skew]] ns (under $skew_limit)"
table_row core_clk $core $target $row_ok

# vclk and hclk at their flops
foreach clock {vclk hclk} {
  set figures [spread $clock [all_registers -clock $clock -clock_pins -edge_triggered]]
  set ok [expr {[dict get $figures skew] < 0.5}]
  verdict $ok "$clock skew [ns [dict get $figures skew]] ns over [dict get $figures count] flops, insertion [ns [dict get $figures min]] to [ns [dict get $figures max]] ns (under 0.5)"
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
  verdict $ok "$clock capture skew [ns [dict get $figures skew]] ns over [dict get $figures count] capture registers, insertion [ns [dict get $figures min]] to [ns [dict get $figures max]] ns (under 0.5)"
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
