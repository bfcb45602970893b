# MEASURE_DB=DB.odb MEASURE_SPEF=FILE|none MEASURE_CORNER=slow|fast MEASURE_OUT=DIR [MEASURE_SDC=SDC] [MEASURE_EDIT=CASE.tcl] \
#   openroad -no_init -exit scripts/measure/lane_tables.tcl   (transmit and receive lane tables; exits 1 on a miss)

source [file join [file dirname [info script]] load_timing.tcl]

proc bit_ports {lane direction} {
  set ports {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "${direction}${lane}_data\[$bit\]"
  }
  lappend ports ${direction}${lane}_strobe
  return $ports
}

proc ui {time} {
  return [sta::time_sta_ui $time]
}

# Data arrival, clock arrival and slack of the output check on a port
proc timing_end {port clock delay} {
  set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  if {[llength $ends] != 1} {
    error "no timed path to [get_full_name $port]"
  }
  set end [lindex $ends 0]
  if {![$end is_output_delay] || [get_name [$end target_clk]] ne $clock} {
    error "[get_full_name $port] is not checked against $clock"
  }
  return [list [ui [$end data_arrival_time]] [ui [$end target_clk_delay]] [ui [$end slack]]]
}

# Transmit lanes
# Each bit's setup and hold checks compare it with the forwarded clock's
# falling edge made by the same vclk edge (multicycle 0 and -1 in the SDC),
# so the data and the clock arrivals in a check share their time origin.
# The offsets carry the 5% OCV: late data against the early clock edge, and
# early data against the late one. The slacks also take the 50 ps
# uncertainty and the common-path credit, and they decide the verdict.
foreach lane {0 1} {
  set clock tx${lane}_clk
  set file $out/lane_tx${lane}_$corner.csv
  set table [open $file w]
  puts $table "pin,late data ns,early clock ns,late offset ns,early data ns,late clock ns,early offset ns,setup slack ns,hold slack ns,verdict"
  set lane_ok 1
  set worst_late -1e9
  set worst_early 1e9
  foreach name [bit_ports $lane tx] {
    set port [get_ports $name]
    if {$port eq ""} {
      error "no port $name"
    }
    set setup [timing_end $port $clock max]
    set hold [timing_end $port $clock min]
    lassign $setup late_data early_clock setup_slack
    lassign $hold early_data late_clock hold_slack
    set late_offset [expr {$late_data - $early_clock}]
    set early_offset [expr {$early_data - $late_clock}]
    if {abs($late_offset) > 5.0 || abs($early_offset) > 5.0} {
      error "$name: offsets [ns $late_offset] and [ns $early_offset] ns are not from one vclk edge"
    }
    set ok [expr {$setup_slack >= 0 && $hold_slack >= 0}]
    if {!$ok} {
      set lane_ok 0
    }
    set worst_late [expr {max($worst_late, $late_offset)}]
    set worst_early [expr {min($worst_early, $early_offset)}]
    puts $table [join [list $name [ns $late_data] [ns $early_clock] [ns $late_offset] [ns $early_data] [ns $late_clock] \
      [ns $early_offset] [ns $setup_slack] [ns $hold_slack] [expr {$ok ? "PASS" : "FAIL"}]] ,]
    verdict $ok "$name against $clock fall: offset [ns $early_offset] to [ns $late_offset] ns, setup slack [ns $setup_slack], hold slack [ns $hold_slack] (within +-0.7, less 50 ps uncertainty)"
  }
  close $table
  verdict $lane_ok "tx$lane lane: offsets [ns $worst_early] to [ns $worst_late] ns at the $corner corner (within +-0.7), table $file"
}

# Receive lanes
# The window comes from the SDC's input delays (2.5 ns either side of the
# rx clock's rising edge at the pins). The capture clock column is the arrival
# at each capture register with OCV. clock_insertion.tcl judges the lane's
# capture skew.
set receive {}
foreach lane {0 1} {
  set clock rx_clk$lane
  foreach name [bit_ports $lane rx] {
    set port [get_ports $name]
    if {$port eq ""} {
      error "no port $name"
    }
    set registers {}
    foreach delay {max min} {
      set worst 1e9
      foreach capture [capture_ends $port $delay] {
        lassign $capture slack capture_clock pin
        if {$capture_clock ne $clock} {
          error "$name is captured by $capture_clock, not $clock"
        }
        if {[lsearch -exact $registers $pin] < 0} {
          lappend registers $pin
        }
        set worst [expr {min($worst, $slack)}]
      }
      set slacks($delay) $worst
    }
    dict set receive $lane $name [list $slacks(max) $slacks(min) $registers]
  }
}

foreach lane {0 1} {
  set clock rx_clk$lane
  set file $out/lane_rx${lane}_$corner.csv
  set table [open $file w]
  puts $table "pin,capture register,capture clock ns,setup slack ns,hold slack ns,verdict"
  set worst_setup 1e9
  set worst_hold 1e9
  dict for {name figures} [dict get $receive $lane] {
    lassign $figures setup_slack hold_slack registers
    set ok [expr {$setup_slack >= 0 && $hold_slack >= 0}]
    set worst_setup [expr {min($worst_setup, $setup_slack)}]
    set worst_hold [expr {min($worst_hold, $hold_slack)}]
    set names {}
    set clocks {}
    foreach pin $registers {
      set arrival [clock_arrival $pin]
      lappend names [get_full_name [get_cells -of_objects $pin]]
      lappend clocks [ns $arrival]
    }
    puts $table [join [list $name "\"[join $names { }]\"" "\"[join $clocks { }]\"" [ns $setup_slack] [ns $hold_slack] \
      [expr {$ok ? "PASS" : "FAIL"}]] ,]
    verdict $ok "$name at $clock: setup slack [ns $setup_slack], hold slack [ns $hold_slack] ns (valid 2.5 ns either side)"
  }
  close $table
  verdict [expr {$worst_setup >= 0 && $worst_hold >= 0}] \
    "rx$lane lane: worst setup slack [ns $worst_setup], hold slack [ns $worst_hold] ns at the $corner corner, table $file"
}

if {$failures > 0} {
  puts "LANE TABLES FAIL ($failures)"
  exit 1
}
puts "LANE TABLES PASS"
