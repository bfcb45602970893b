# Timing session for the measure scripts: database, one corner's libraries, constraints, parasitics

set project [file normalize [file join [file dirname [info script]] ../..]]
set_thread_count 4

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc existing {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  return $path
}

# Verdicts
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc ns {value} {
  return [format %.3f $value]
}

# Inputs
set database [existing [setting MEASURE_DB]]
set corner [setting MEASURE_CORNER]
set spef [setting MEASURE_SPEF]
if {$spef ne "none"} {
  existing $spef
}
set sdc [existing [setting MEASURE_SDC $project/constraints/baddeck_pg_func.sdc]]
set out [setting MEASURE_OUT]
file mkdir $out

# Libraries of the corner, as listed in flow/config.mk
set platform_lib [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set sram_lib [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
switch -- $corner {
  slow {
    set libraries [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    foreach macro $macros {
      lappend libraries $sram_lib/${macro}_slow_1p08V_125C.lib
    }
  }
  fast {
    set libraries [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    foreach macro $macros {
      lappend libraries $sram_lib/${macro}_fast_1p32V_m55C.lib
    }
  }
  default {
    error "MEASURE_CORNER is $corner, not slow or fast"
  }
}

# Design
read_db $database
foreach library $libraries {
  read_liberty [existing $library]
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# A test case can change the design before it is measured.
set edit [setting MEASURE_EDIT none]
if {$edit ne "none"} {
  puts "applying [file tail $edit]"
  source [existing $edit]
}

# Parasitics
if {$spef eq "none"} {
  source [existing $project/flow/parasitics.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $spef
  set parasitics "from [file tail $spef]"
}
puts "[file tail $database], $corner corner, parasitics $parasitics"

# Clock arrival at register clock pins
# The late arrival counts at the slow corner and the early one at the fast
# corner, since the SDC gives the inputs slow edges as -max and fast ones as
# -min. Every register is clocked on the rising edge.
proc clock_arrival {pin} {
  global corner
  set kind [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set value [get_property $pin $kind]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Capture registers of an input port, from its timing paths
# The path ends live only until the next search, so each is read at once
# into its slack (ns), capture clock and register clock pin.
proc capture_ends {port delay} {
  set captures {}
  foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    lappend captures [list [sta::time_sta_ui [$end slack]] [get_name [$end target_clk]] [clock_pin_of [$end pin]]]
  }
  if {[llength $captures] == 0} {
    error "no timed path from [get_full_name $port]"
  }
  return $captures
}

proc clock_pin_of {data_pin} {
  set instance [get_cells -of_objects $data_pin]
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $instance]"
}
