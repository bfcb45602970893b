# Transmit lane choices of flow/eco_lanes.tcl, timed one corner at a time
# LANE_SIGNOFF=DIR LANE_CORNER=slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C \
#   LANE_DELAYS="CELL ..." LANE_GROUPS="CELL CELL" LANE_GATE=0|1|-1 LANE_INVERTER=CELL \
#   openroad -no_init -exit scripts/tx_budget/lane_choice.tcl
#
# DIR is the output folder of a sign-off run (its layout/final.odb, its
# parasitics and the libraries that its timing check read at the corner).
# The session reads them as sign-off does, applies lane_buffers to both
# lanes before any timing is read, estimates the changed nets from placement
# and prints each transmit pin's setup and hold slack. The lane edit comes
# first because a change on a forwarded clock's source path after a timing
# search leaves its generated clock with the old latency.

set project [file normalize [file join [file dirname [info script]] .. ..]]
foreach name {LANE_SIGNOFF LANE_CORNER LANE_DELAYS LANE_GROUPS LANE_GATE LANE_INVERTER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set signoff $::env(LANE_SIGNOFF)
set corner $::env(LANE_CORNER)
set_thread_count 2

set sta_script $signoff/timing/func/$corner/sta.tcl
if {![file isfile $sta_script]} {
  error "missing $sta_script"
}
set file [open $sta_script]
set text [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  error "no library list in $sta_script"
}
foreach library $libraries {
  read_liberty [string trim $library \"]
}
read_db $signoff/layout/final.odb
set ::clock_tree_built 1
source $project/flow/parasitics.tcl
set_wire_rc -clock -resistance 1.2E-03 -capacitance 1.45E-04
read_sdc $project/constraints/baddeck_pg_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source $project/flow/clock_common.tcl
proc estimate_nets {names} {
  foreach name [lsort -unique $names] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
set ::eco_moved_cells {}
source $project/flow/eco_lanes.tcl
foreach lane {0 1} {
  lane_buffers $lane $::env(LANE_DELAYS) $::env(LANE_GROUPS) $::env(LANE_GATE) $::env(LANE_INVERTER)
}

foreach lane {0 1} {
  set line "$corner tx$lane:"
  set worst_setup 1e9
  set worst_hold 1e9
  set worst_window 1e9
  foreach bit {0 1 2 3 4 5 6 7 s} {
    set port [expr {$bit eq "s" ? "tx${lane}_strobe" : "tx${lane}_data\[$bit\]"}]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0] slack]]
    append line [format " %s:%+.3f/%+.3f" $bit $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_window [expr {min($worst_window, $setup + $hold)}]
  }
  puts $line
  puts [format "$corner tx$lane worst setup %+.3f, worst hold %+.3f, least setup plus hold of a pin %+.3f" \
    $worst_setup $worst_hold $worst_window]
}
