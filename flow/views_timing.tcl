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
# the forwarded clocks. They are modelled as outputs that vclk launches, as
# the lanes' data are, and the integrator's SDC defines the clocks on the
# ports again, where the board reads them (scripts/views/liberty.tcl).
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

# Supplies
# The model writer gives the four supply ports as plain inputs. They become
# pg_pins at the corner's voltages, the core at the standard cells' and the
# pad ring at the pads' (the kit's library names).
set voltages [dict get {slow {1.08 3.0} typ {1.2 3.3} fast {1.32 3.6}} $corner]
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
