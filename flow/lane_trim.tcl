# Transmit lane trim: timing of each choice, one corner a session
# TRIM_DB=DB.odb TRIM_SPEF=CORNER.spef TRIM_CORNER=slow|fast TRIM_OUT=FILE [TRIM_LIBS="LIB ..."] \
#   openroad -no_init -exit flow/lane_trim.tcl
# (the libraries default to the flow's SLOW_LIB_FILES or FAST_LIB_FILES)
#
# The lanes are built by flow/eco_lanes.tcl on estimates of their new nets,
# and their window has little room: setup plus hold slack was 0.06 to 0.07 ns
# a pin at slow in run 25, where tx0's pins came out 0.035 ns off centre
# once extracted (setup -0.005, hold +0.061 ns). Each choice of the
# forwarded clock's delay cell and inverter and of the two group buffers is
# timed here on the routed wires; flow/eco.tcl's last round takes the best
# choice of each lane (lane_trim_apply in flow/eco_lanes.tcl).
#
# Sign-off times the lanes with one corner loaded, since with several a
# generated clock's latency mixes them, so each corner has a session. A
# cell changed on the forwarded clock's source path after a timing search
# leaves the generated clock with its old latency; the constraints are read
# again after each change, which on run 25 gave the same slacks as a fresh
# session for each choice. The changed cells keep their nets' extracted
# parasitics: only their pins move.

foreach name {TRIM_DB TRIM_SPEF TRIM_CORNER TRIM_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lane_trim: $name is not set"
  }
}
if {[info exists ::env(TRIM_LIBS)] && $::env(TRIM_LIBS) ne ""} {
  set libraries $::env(TRIM_LIBS)
} else {
  set libraries_name [string toupper $::env(TRIM_CORNER)]_LIB_FILES
  if {![info exists ::env($libraries_name)] || $::env($libraries_name) eq ""} {
    error "lane_trim: neither TRIM_LIBS nor $libraries_name is set"
  }
  set libraries $::env($libraries_name)
}
set flow_dir [file dirname [file normalize [info script]]]
set project [file dirname $flow_dir]
set_thread_count 2

foreach library $libraries {
  read_liberty $library
}
read_db $::env(TRIM_DB)
set ::clock_tree_built 1
source [file join $flow_dir clock_common.tcl]
source [file join $flow_dir eco_lanes.tcl]

set cells {}
foreach lane {0 1} {
  dict set cells $lane [lane_trim_cells $lane]
}
set choices [lane_trim_choices]

proc apply_choice {cells choice} {
  foreach lane {0 1} {
    foreach role {group_0 group_1 delay inverter} master $choice {
      set inst [[ord::get_db_block] findInst [dict get $cells $lane $role]]
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell [$inst getName] $master
      }
    }
  }
}

proc read_constraints {} {
  global project
  read_sdc $project/constraints/baddeck_pg_func.sdc
  set_propagated_clock [all_clocks]
}

# The first choice is applied before any timing is read.
apply_choice $cells [lindex $choices 0]
read_constraints
set spef $::env(TRIM_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set out [open $::env(TRIM_OUT).new w]
set first 1
foreach choice $choices {
  if {!$first} {
    apply_choice $cells $choice
    read_constraints
  }
  set first 0
  foreach lane {0 1} {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach bit {0 1 2 3 4 5 6 7 s} {
      set port [expr {$bit eq "s" ? "tx${lane}_strobe" : "tx${lane}_data\[$bit\]"}]
      # A path end lives only until the next search, so each is read at once.
      foreach kind {max min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $kind] 0]
        if {$path eq ""} {
          error "lane_trim: no timed $kind path to $port"
        }
        set slack [sta::time_sta_ui [$path slack]]
        if {$kind eq "max"} {
          set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
          set worst_hold [expr {min($worst_hold, $slack)}]
        }
      }
    }
    puts $out [format "%d %s %.4f %.4f %s" $lane $::env(TRIM_CORNER) $worst_setup $worst_hold [join $choice ,]]
  }
}
close $out
file rename -force $::env(TRIM_OUT).new $::env(TRIM_OUT)
puts "lane_trim: [llength $choices] choices timed at $::env(TRIM_CORNER), written to $::env(TRIM_OUT)"
