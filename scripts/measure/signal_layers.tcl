# MEASURE_DB=DB.odb [MEASURE_EDIT=CASE.tcl] openroad -no_init -exit scripts/measure/signal_layers.tcl
#   (signal and clock wires and vias on Metal5 and below, bond-pad ports aside; exits 1 on a miss)

if {![info exists ::env(MEASURE_DB)] || ![file isfile $::env(MEASURE_DB)]} {
  error "MEASURE_DB is not set or names no file"
}
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

if {[info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} {
  puts "applying [file tail $::env(MEASURE_EDIT)]"
  source $::env(MEASURE_EDIT)
}

# Layer classes
# Any layer outside these two lists, or a shape whose layer cannot be read,
# counts as unknown and fails the check.
set tech [[ord::get_db] getTech]
set layer_names {}
set layer_class {}
foreach {class names} {
  lower {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
  upper {TopVia1 TopMetal1 TopVia2 TopMetal2}
} {
  foreach name $names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "the technology has no layer $name"
    }
    dict set layer_names $layer $name
    dict set layer_class $layer $class
    lappend layer_order $layer
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Cut layer of a tech or block via, cached by via
proc cut_layer {via} {
  global via_cuts
  if {![dict exists $via_cuts $via]} {
    set cut NULL
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut $layer
      }
    }
    dict set via_cuts $via $cut
  }
  return [dict get $via_cuts $via]
}
set via_cuts {}

proc record {net layer x y} {
  global shapes layer_class layer_names upper_count upper_first unknown
  dict incr shapes $layer
  if {![dict exists $layer_class $layer]} {
    lappend unknown [list $net $layer $x $y]
  } elseif {[dict get $layer_class $layer] eq "upper"} {
    if {![dict exists $upper_first $net]} {
      dict set upper_first $net [list [dict get $layer_names $layer] $x $y]
    }
    dict incr upper_count $net
  }
}
set shapes {}
set upper_count {}
set upper_first {}
set unknown {}

# Decoder opcodes
set actions [dict create \
  $odb::dbWireDecoder_PATH path \
  $odb::dbWireDecoder_JUNCTION path \
  $odb::dbWireDecoder_SHORT path \
  $odb::dbWireDecoder_VWIRE path \
  $odb::dbWireDecoder_POINT point \
  $odb::dbWireDecoder_POINT_EXT point \
  $odb::dbWireDecoder_VIA via \
  $odb::dbWireDecoder_TECH_VIA tech_via \
  $odb::dbWireDecoder_RECT rect \
  $odb::dbWireDecoder_ITERM skip \
  $odb::dbWireDecoder_BTERM skip \
  $odb::dbWireDecoder_RULE skip]
set end_decode $odb::dbWireDecoder_END_DECODE

# Routed wires
# A path's first point only places the pen, and every later point closes a
# segment on the current layer. A via moves the path to its other layer. A
# rect patch has no coordinates in Tcl, so it is placed at the last point.
set decoder [odb::dbWireDecoder]
set nets 0
set routed 0
set bare 0
set special 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  incr nets
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr bare
  } else {
    incr routed
    $decoder begin $wire
    set layer NULL
    set started 0
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $end_decode} {
      if {![dict exists $actions $opcode]} {
        lappend unknown [list $name NULL $x $y]
        continue
      }
      switch [dict get $actions $opcode] {
        path {
          set layer [$decoder getLayer]
          set started 0
        }
        point {
          lassign [$decoder getPoint] x y
          if {$started} {
            record $name $layer $x $y
          }
          set started 1
        }
        via {
          record $name [cut_layer [$decoder getVia]] $x $y
          set layer [$decoder getLayer]
        }
        tech_via {
          record $name [cut_layer [$decoder getTechVia]] $x $y
          set layer [$decoder getLayer]
        }
        rect {
          record $name $layer $x $y
        }
      }
    }
  }

  # Special wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        record $name [expr {$via eq "NULL" ? "NULL" : [cut_layer $via]}] $x $y
      } else {
        record $name [$box getTechLayer] $x $y
      }
    }
  }
}

puts [format "signal nets   %d, %d with a wire, %d without, %d special shapes" $nets $routed $bare $special]
puts ""
puts [format "%-10s  %10s" layer shapes]
foreach layer $layer_order {
  set count [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : 0}]
  if {$count > 0 || [dict get $layer_class $layer] eq "upper"} {
    puts [format "%-10s  %10d" [dict get $layer_names $layer] $count]
  }
}
puts [format "%-10s  %10d" unknown [llength $unknown]]
puts ""

set total [tcl::mathop::+ 0 {*}[dict values $shapes]]
set upper_shapes [tcl::mathop::+ 0 {*}[dict values $upper_count]]
foreach net [lrange [lsort [dict keys $upper_count]] 0 19] {
  lassign [dict get $upper_first $net] name x y
  puts [format "above Metal5  %s  %d shapes, first on %s at (%.2f, %.2f) um" $net [dict get $upper_count $net] $name [um $x] [um $y]]
}
foreach shape [lrange $unknown 0 19] {
  lassign $shape net layer x y
  set name [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}]
  puts [format "unknown layer  %s  %s at (%.2f, %.2f) um" $net $name [um $x] [um $y]]
}

set failures 0
if {$routed == 0} {
  puts [format "FAIL  no wire on any of %d signal nets (unrouted database)" $nets]
  incr failures
} elseif {$upper_shapes == 0} {
  puts [format "PASS  no wire or via above Metal5 on %d signal nets (%d wire shapes)" $nets $total]
} else {
  puts [format "FAIL  %d wire shapes above Metal5 on %d of %d signal nets" $upper_shapes [dict size $upper_count] $nets]
  incr failures
}
if {[llength $unknown] > 0} {
  puts [format "FAIL  %d wire shapes on unknown layers" [llength $unknown]]
  incr failures
}
if {$failures > 0} {
  puts "SIGNAL LAYERS FAIL ($failures)"
  exit 1
}
puts "SIGNAL LAYERS PASS"
