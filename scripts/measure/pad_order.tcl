# MEASURE_DB=DB.odb MEASURE_OUT=DIR openroad -no_init -exit scripts/measure/pad_order.tcl
#   (every pad of the ring with its side, place and bond pad, as DIR/pad_order.csv; exits 1 on an unreadable pad)

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc stop {message} {
  puts "FAIL  pad order: $message"
  exit 1
}

if {![info exists ::env(MEASURE_DB)] || ![file isfile $::env(MEASURE_DB)]} {
  stop "MEASURE_DB is not set or names no file"
}
if {![info exists ::env(MEASURE_OUT)] || $::env(MEASURE_OUT) eq ""} {
  stop "MEASURE_OUT is not set"
}
set file [file join $::env(MEASURE_OUT) pad_order.csv]
file delete -force $file
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_side [um [$die dx]]

# Pads
# Every PAD cell counts, whatever it carries. The IO fillers and the corner
# cells are PAD SPACER in the kit's LEF, and the bond pads are COVER cells.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} continue
  set name [$inst getName]
  set box [$inst getBBox]

  # Side as scripts/check_floorplan.tcl takes it: the nearest die edge
  set distance [dict create \
    west [um [expr {[$box xMin] - $die_x}]] east [expr {$die_side - [um [expr {[$box xMax] - $die_x}]]}] \
    south [um [expr {[$box yMin] - $die_y}]] north [expr {$die_side - [um [expr {[$box yMax] - $die_y}]]}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]

  # West and east run from the south corner, north and south from the west one.
  if {$side in {west east}} {
    set position [um [expr {([$box yMin] + [$box yMax]) / 2 - $die_y}]]
  } else {
    set position [um [expr {([$box xMin] + [$box xMax]) / 2 - $die_x}]]
  }

  # Bond pad
  # place_bondpad names each one after its pad. Its net is the terminal, so
  # a supply pad gives VDD, VSS, IOVDD or IOVSS here.
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    stop "$name has no bond pad IO_BOND_$name"
  }
  set bond_pin [$bond findITerm pad]
  if {$bond_pin eq "NULL" || [$bond_pin getNet] eq "NULL"} {
    stop "the bond pad of $name is on no net"
  }
  set net [[$bond_pin getNet] getName]
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] ne $net} {
    stop "$name is on [[$pad_pin getNet] getName], its bond pad on $net"
  }
  set bond_box [$bond getBBox]
  set bond_x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2 - $die_x}]]
  set bond_y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2 - $die_y}]]

  lappend rows [list $side $position $name [$master getName] $net $bond_x $bond_y]
}
if {[llength $rows] == 0} {
  stop "no pads in [file tail $::env(MEASURE_DB)]"
}

# Table
file mkdir $::env(MEASURE_OUT)
set table [open $file w]
puts $table "side,index,position_um,instance,cell,net,bond_x_um,bond_y_um"
set counts {}
foreach side {west south east north} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side position name cell net bond_x bond_y
    puts $table [join [list $side $index [format %.3f $position] $name $cell $net [format %.3f $bond_x] [format %.3f $bond_y]] ,]
    incr index
  }
  lappend counts "$side $index"
}
close $table
puts "PASS  pad order: [llength $rows] pads with their bond pads ([join $counts {, }]), table $file"
