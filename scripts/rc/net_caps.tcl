# Wire capacitance of every signal net, estimated and extracted
# RC_DB=DB.odb RC_MODE=placement|global_route|spef [RC_SPEF=FILE] RC_OUT=FILE.tsv
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RC_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

switch $::env(RC_MODE) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source $::env(FASTROUTE_TCL)
    global_route
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(RC_SPEF)
  }
  default {
    error "RC_MODE must be placement, global_route or spef"
  }
}

# One line a net
set corner [sta::find_scene slow]
set out [open $::env(RC_OUT) w]
puts $out "net\tdriver\tpins\twire_fF\tpin_fF\tclock"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} continue
  set driver [$net getFirstOutput]
  set driver_cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set wire [expr {[$sta_net wire_capacitance $corner max] * 1e15}]
  set pin [expr {[$sta_net pin_capacitance $corner max] * 1e15}]
  set clock [expr {[$net getSigType] eq "CLOCK" ? 1 : 0}]
  puts $out [format "%s\t%s\t%d\t%.3f\t%.3f\t%d" [$net getName] $driver_cell [$net getITermCount] $wire $pin $clock]
  incr count
}
close $out
puts "rc: $count nets written to $::env(RC_OUT)"

if {$::env(RC_MODE) eq "spef"} {
  write_def $::env(RC_OUT).def
}
