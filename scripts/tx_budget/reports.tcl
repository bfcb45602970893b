# Clock-expanded tx1 window reports at slow corner on the run-8 layout
# openroad -no_init -exit scripts/tx_budget/reports.tcl (reports in build/tx_budget)

set project [file normalize [file join [file dirname [info script]] .. ..]]
set out $project/build/tx_budget
file mkdir $out
set_thread_count 2

# Slow corner libraries, as in scripts/measure/load_timing.tcl
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram_lib/${macro}_slow_1p08V_125C.lib
}

read_db $project/build/flow/r8.odb
foreach library $libraries {
  read_liberty $library
}
read_sdc $project/constraints/baddeck_pg_func.sdc
set_propagated_clock [all_clocks]
read_spef $project/build/signoff/r8/parasitics/slow_1p08V_125C.spef
puts "crpr enabled [sta::crpr_enabled], mode [sta::crpr_mode]"

proc path_reports {pins suffix digits} {
  global out
  foreach pin $pins {
    set tag [string map {[ _ ] {}} $pin]
    foreach delay {max min} {
      report_checks -path_delay $delay -to [get_ports $pin] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits $digits > $out/${tag}_$delay$suffix.rpt
    }
  }
}

# Raw reports
path_reports {tx1_data[3] tx1_data[0]} "" 3

# Finer copies for the budget, with and without the 5% derate
set lane {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend lane tx1_data\[$bit\]
}
lappend lane tx1_strobe
path_reports $lane _fine 5

# Pad arcs at their own slews and loads
foreach pad {u_pad_tx1_data_3 u_pad_tx1_data_0 u_pad_tx1_clk u_pad_vclk} {
  puts "$pad [get_property [get_cells $pad] ref_name]"
}
foreach pad {u_pad_tx1_data_3 u_pad_tx1_clk} {
  report_dcalc -from $pad/c2p -to $pad/pad -digits 4 > $out/${pad}_dcalc.rpt
}

unset_timing_derate
path_reports $lane _nominal 5
