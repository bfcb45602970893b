# Pad ring

source [file join [file dirname [info script]] ring.tcl]

# Pad supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO rows
# The IHP ring keeps its IO cells 140 um in from the die edge, for a 70 um
# bond pad and the 70 um seal-ring offset outside them.
set ::ring::io_length $::env(IO_LENGTH)
set ::ring::io_width $::env(IO_WIDTH)
set ::ring::io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite -width 1 -height $::ring::io_length
make_fake_io_site -name IOLibCSite -width $::ring::io_length -height $::ring::io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $::ring::io_offset

# Signal and supply pads
# Pads sit at one pitch along each side, centred on the side's anchor pad.
# A pitch in whole microns keeps every gap fillable with IO filler cells.
set ::ring::die [[ord::get_db_block] getDieArea]
set ::ring::die_side [expr {[ord::dbu_to_microns [$::ring::die dx]]}]
set ::ring::row_start [expr {$::ring::io_offset + $::ring::io_length}]
set ::ring::row_length [expr {$::ring::die_side - 2 * $::ring::row_start}]
set ::ring::corner_gap 10

foreach side {west south east north} {
  set pads [dict get $::ring::order $side]
  set anchor [dict get $::ring::anchor $side]
  set reach [expr {max($anchor, [llength $pads] - 1 - $anchor)}]
  set half [expr {$::ring::row_length / 2.0 - $::ring::io_width / 2.0 - $::ring::corner_gap}]
  set pitch [expr {floor($half / $reach)}]
  set centre [expr {$::ring::row_start + $::ring::row_length / 2.0}]
  set row IO_[string toupper $side]
  set index 0
  foreach pad $pads {
    set location [expr {round($centre + ($index - $anchor) * $pitch - $::ring::io_width / 2.0)}]
    place_pad -row $row -location $location $pad
    incr index
  }
}

# Corners and IO fill
place_corners sg13g2_Corner

set ::ring::fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::ring::fillers
}

connect_by_abutment

# Bond pads
# Each chip terminal, supply ones too, is made on its pad's bond pad.
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
