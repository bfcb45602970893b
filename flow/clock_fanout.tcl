# Clock nets over the fanout limit
# The tree builder can leave a buffer in a gated tree with more loads than
# the kit's fanout limit of 8 (16 in run 8, 13 after run 9's first tree), and
# some of its nets carry the SIGNAL type, so every net driven by a clock
# buffer counts too. Such a net's loads are split by position into groups of
# at most 8, each behind a buffer of its own.
set block [ord::get_db_block]
estimate_parasitics -placement
set split_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  set count [llength $loads]
  if {$count <= 8} continue
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  puts "clock net [$net getName]: $count loads split into $groups groups"
  for {set start 0} {$start < $count} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y inst pin
      lappend pins [get_pins [$inst getName]/$pin]
      incr sum_x $x
      incr sum_y $y
    }
    set name "clock_split_[incr split_count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "clock_split_[incr split_count]"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]] \
      -buffer_name $name -net_name ${name}_net
  }
}
puts "clock nets split: $split_count buffers added"
estimate_parasitics -placement
