# Liberty view of the chip at one corner, in functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)

# Set only after read_liberty.tcl, which unsets a global of this name.
set corner $::env(CORNERS)
read_spef $::env(VIEWS_DIR)/baddeck_pg_$corner.spef

# Forwarded clocks
# With tx0_clk and tx1_clk defined on their ports, the model writer gives
# each an arc from the port to itself, so the view had no path from vclk to
# the forwarded clocks. They are modelled as outputs that vclk drives, and
# the integrator's SDC defines the clocks on the ports again, where the board
# reads them (scripts/views/liberty.tcl).
foreach lane {tx0 tx1} {
  unset_output_delay [get_ports "${lane}_data[*] ${lane}_strobe"]
}
delete_generated_clock [get_clocks {tx0_clk tx1_clk}]

# Clocks
# The model includes every clock's insertion from its pad, so the source
# latency is cleared first.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set lib_path $::env(VIEWS_DIR)/baddeck_pg_$corner.lib
write_timing_model -library_name baddeck_pg_$corner $lib_path

set file [open $lib_path]
set text [read $file]
close $file
proc replace_once {text old new what} {
  set at [string first $old $text]
  if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "views: $what not found once in the written model"
  }
  return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

# Forwarded clock arcs
# The model writer times each forwarded clock as a register that vclk clocks,
# with a rising_edge and a falling_edge arc, each with tables for both output
# edges. Only one output edge follows each vclk edge, and on the board the
# capture edge of the lanes' setup check came from a table that no path
# backs, half a period early. The two arcs become one combinational arc whose
# sense is that of the netlist path, with each output edge's tables taken
# from the arc of the vclk edge that makes it. The board still derates the
# shared path from the vclk pad to each lane's clock buffer early on one side
# of the check and late on the other, without the common-path credit that
# sign-off gives, so the lanes' setup and hold read 0.1 to 0.16 ns worse
# there than on the netlist at slow.
proc path_inversions {from to} {
  set pin [get_ports $to]
  set inversions 0
  while {[get_full_name $pin] ne $from} {
    set edges {}
    foreach edge [get_timing_edges -to $pin] {
      set source [get_property $edge from_pin]
      set clocks [get_property $source clocks]
      if {$source ne $pin && $from in [lmap clock $clocks {get_name $clock}]} {
        lappend edges $edge
      }
    }
    if {[llength $edges] != 1} {
      error "views: [get_full_name $pin] has [llength $edges] arcs from the $from tree"
    }
    set edge [lindex $edges 0]
    switch [$edge role]/[get_property $edge sense] {
      wire/positive_unate -
      combinational/positive_unate {}
      combinational/negative_unate {
        incr inversions
      }
      default {
        error "views: $to is reached from $from through [$edge to_string]"
      }
    }
    set pin [get_property $edge from_pin]
  }
  return $inversions
}

proc liberty_group {text pattern what} {
  set found [regexp -all -inline -indices -line -- $pattern $text]
  if {[llength $found] != 1} {
    error "views: $what not found once in the written model"
  }
  set at [lindex $found 0 0]
  set depth 0
  for {set index $at} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} break
      }
    }
  }
  return [string range $text $at [expr {$index + 1}]]
}

# The SDC defines both clocks as vclk inverted.
foreach clock {tx0_clk tx1_clk} {
  set inversions [path_inversions vclk $clock]
  if {$inversions % 2 != 1} {
    error "views: $clock passes $inversions inverting cells from vclk, so it is not vclk inverted"
  }
  puts "views: $inversions inverting cells from vclk to $clock"
  set pin [liberty_group $text "^    pin\\(\"$clock\"\\) \\\{$" "pin $clock"]
  set head [string range $pin 0 [expr {[string first "      timing() \{\n" $pin] - 1}]]
  foreach edge {rising falling} {
    set pattern "^      timing\\(\\) \\\{\n        related_pin : \"vclk\";\n        timing_type : ${edge}_edge;$"
    set arc($edge) [liberty_group $pin $pattern "$edge edge arc of $clock"]
  }
  if {$pin ne "$head$arc(rising)$arc(falling)    \}\n" && $pin ne "$head$arc(falling)$arc(rising)    \}\n"} {
    error "views: $clock has arcs other than those from vclk's edges in the written model"
  }
  set new "$head      timing() \{\n        related_pin : \"vclk\";\n"
  append new "        timing_sense : negative_unate;\n        timing_type : combinational;\n"
  foreach {table edge} {cell_rise falling rise_transition falling cell_fall rising fall_transition rising} {
    append new [liberty_group $arc($edge) "^        $table\\(\\w+\\) \\\{$" "$table of the $edge edge arc of $clock"]
  }
  append new "      \}\n    \}\n"
  set text [replace_once $text $pin $new "pin $clock"]
}

# Supplies
# The model writer gives the four supply ports as plain inputs. They become
# pg_pins at the corner's voltages, the core at the standard cells' and the
# pad ring at the pads' (the kit's library names).
set voltages [dict get {slow {1.08 3.0} typ {1.2 3.3} fast {1.32 3.6}} $corner]
foreach {supply type} {VDD primary_power VSS primary_ground IOVDD primary_power IOVSS primary_ground} {
  set old "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set new "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}\n"
  set text [replace_once $text $old $new "supply port $supply"]
}
set header "library (baddeck_pg_$corner) \{\n"
set map "  voltage_map (VDD, [lindex $voltages 0]);\n  voltage_map (VSS, 0);\n"
append map "  voltage_map (IOVDD, [lindex $voltages 1]);\n  voltage_map (IOVSS, 0);\n"
set text [replace_once $text $header $header$map "library header"]
set file [open $lib_path w]
puts -nonewline $file $text
close $file
