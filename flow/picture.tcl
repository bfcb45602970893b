# Pictures of a stage database, drawn by KLayout from its DEF

read_db $::env(PICTURE_DB)
file mkdir $::env(PICTURE_DIR)
set name [file rootname [file tail $::env(PICTURE_DB)]]
set def [file join $::env(PICTURE_DIR) $name.def]
write_def $def

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r [file join [file dirname [info script]] picture.py] \
  -rd source=$def -rd lefs=$lefs -rd out=[file join $::env(PICTURE_DIR) $name] >@ stdout 2>@ stderr
file delete $def
