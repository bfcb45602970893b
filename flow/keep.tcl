# Delay lines
# The RTL places kit delay cells on purpose, such as the start strobe's delay
# line. remove_buffers would take them out with ABC's buffers, so every delay
# cell that synthesis left is held here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
