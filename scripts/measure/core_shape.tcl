# MEASURE_DB=DB.odb [MEASURE_EDIT=CASE.tcl] openroad -no_init -exit scripts/measure/core_shape.tcl
#   (core squareness and utilization, standard cells and macros over the core; exits 1 on a miss)

if {![info exists ::env(MEASURE_DB)] || ![file isfile $::env(MEASURE_DB)]} {
  error "MEASURE_DB is not set or names no file"
}
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

if {[info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} {
  puts "applying [file tail $::env(MEASURE_EDIT)]"
  source $::env(MEASURE_EDIT)
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
if {$width <= 0 || $height <= 0} {
  error "the database has no core area"
}
set core_area [expr {$width * $height}]

# Cell and macro area
# The kit's fill and decap cells are CORE SPACER in its LEF, so they are left
# out with the antenna cells and the pad ring. Unplaced cells count too.
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macros == 0} {
  error "found $cells cells and $macros macros, expected both"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ratio [expr {$width / $height}]

puts [format "core          %.2f x %.2f um, %.4f mm2" $width $height [expr {$core_area / 1e6}]]
puts [format "cells         %d, %.4f mm2" $cells [expr {$cell_area / 1e6}]]
puts [format "macros        %d, %.4f mm2" $macros [expr {$macro_area / 1e6}]]
puts [format "utilization   %.1f %% (planned 53 %%)" $utilization]
puts [format "width/height  %.4f" $ratio]

set failures 0
if {abs($ratio - 1.0) <= 0.01} {
  puts [format "PASS  core width over height %.4f (within 1%% of square)" $ratio]
} else {
  puts [format "FAIL  core width over height %.4f (within 1%% of square)" $ratio]
  incr failures
}
if {$utilization >= 45.0 && $utilization <= 60.0} {
  puts [format "PASS  utilization %.1f %% (45 to 60, planned 53)" $utilization]
} else {
  puts [format "FAIL  utilization %.1f %% (45 to 60, planned 53)" $utilization]
  incr failures
}
if {$failures > 0} {
  puts "CORE SHAPE FAIL ($failures)"
  exit 1
}
puts "CORE SHAPE PASS"
