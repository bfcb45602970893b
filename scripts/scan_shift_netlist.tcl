# Gate netlist and scan chain lengths of a database, for scan_shift_sim.sh

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# A test case edits the database before the netlist is written.
if {$::env(SCAN_EDIT) ne ""} {
  puts "applying [file tail $::env(SCAN_EDIT)]"
  source $::env(SCAN_EDIT)
}

# Chain lengths as the stitcher recorded them
set lengths [open $::env(SCAN_WORK)/lengths.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set property [odb::dbIntProperty_find $block "scan_chain_$chain"]
  if {$property eq "NULL"} {
    error "[file tail $::env(SCAN_DB)] records no length for scan chain $chain; are the chains stitched?"
  }
  puts $lengths "+length$chain=[$property getValue]"
}
close $lengths

# Pad ring fillers, corners and bond pads carry no logic.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(SCAN_WORK)/netlist.v
