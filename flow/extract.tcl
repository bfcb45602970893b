# Parasitics of the routed database for the ECO
# Extraction drops the router's patches from the wires, so it runs in a
# session of its own that writes no database. Sign-off takes the slow corner
# with maximum and the fast corner with minimum capacitance, 12% over and
# under the extracted figure (the C_UNIT of its SPEF files), and so do the
# ECO's copies. In run 9 the ECO read the unscaled file at both corners and
# saw +0.020 ns of setup where sign-off found -0.039 ns.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted $::env(RESULTS_DIR)/5_3_eco_before.spef
write_spef $extracted

foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $extracted]
  set out [open $::env(RESULTS_DIR)/5_3_eco_$corner.spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "no *C_UNIT 1 PF line in $extracted"
  }
}
