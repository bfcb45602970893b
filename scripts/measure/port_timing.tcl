# MEASURE_DB=DB.odb MEASURE_SPEF=FILE|none MEASURE_CORNER=slow|fast MEASURE_OUT=DIR [MEASURE_SDC=SDC] \
#   openroad -no_init -exit scripts/measure/port_timing.tcl   (start strobe and host link slacks; exits 1 on a miss)

source [file join [file dirname [info script]] load_timing.tcl]

# Worst slack of every timed path from or to a set of ports
proc worst_slack {direction ports delay} {
  set worst ""
  foreach port $ports {
    set ends [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no timed $delay path $direction [get_full_name $port]"
    }
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port] [get_full_name [$end pin]]]
      }
    }
  }
  return $worst
}

set file $out/ports_$corner.csv
set table [open $file w]
puts $table "group,ports,setup slack ns,setup end,hold slack ns,hold end,verdict"
foreach {group direction names} {
  start from {start}
  host_inputs from {host_in_data[*] host_in_valid host_out_ready}
  host_outputs to {host_out_data[*] host_out_valid host_in_ready}
} {
  set ports [get_ports $names]
  if {[llength $ports] == 0} {
    error "no ports $names"
  }
  lassign [worst_slack $direction $ports max] setup setup_port setup_end
  lassign [worst_slack $direction $ports min] hold hold_port hold_end
  set ok [expr {$setup >= 0 && $hold >= 0}]
  puts $table [join [list $group [llength $ports] [ns $setup] "$setup_port $setup_end" [ns $hold] "$hold_port $hold_end" \
    [expr {$ok ? "PASS" : "FAIL"}]] ,]
  verdict $ok "$group ([llength $ports] ports) at the $corner corner: setup slack [ns $setup] ($setup_port to $setup_end), hold slack [ns $hold] ($hold_port to $hold_end)"
}
close $table
puts "table: $file"

if {$failures > 0} {
  puts "PORT TIMING FAIL ($failures)"
  exit 1
}
puts "PORT TIMING PASS"
