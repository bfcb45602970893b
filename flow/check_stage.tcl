# Stage gate on a saved database, for one mode's SDC

set stage $::env(CHECK_STAGE)
set findings 0

proc fail {message} {
  global findings
  puts "CHECK FAIL: $message"
  incr findings
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints that match nothing
# OpenSTA only warns when a name matches no object, so every warning while
# the SDC is read counts as a finding.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    fail "SDC [file tail $::env(CHECK_SDC)]: $line"
  }
}

# Unconstrained endpoints
# Clock sources (the forwarded clock ports) carry no data, and a scan pin
# with no driver waits for chain stitching. OpenSTA also lists a pin or port
# that only set_max_delay and set_min_delay time, which counts as timed here.
set exempt {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend exempt [get_full_name $source]
  }
}
set unstitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_sdf* [$master getName]]} continue
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend exempt "[string map {\\ {}} [$inst getName]]/$pin"
      incr unstitched
    }
  }
}
set exempt [lsort -unique $exempt]

proc timed {category name} {
  set port [get_ports -quiet $name]
  if {[string match "*missing set_input_delay" $category]} {
    return [llength [find_timing_paths -from $port]]
  }
  if {[string match "*unconstrained endpoints" $category] && $port eq ""} {
    return [llength [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $name]]]]
  }
  if {[string match "*missing set_output_delay" $category] || [string match "*unconstrained endpoints" $category]} {
    return [llength [find_timing_paths -to $port]]
  }
  return 0
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set category ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> category]} continue
  if {$category ne "" && [regexp {^  (\S+)$} $line -> name]} {
    if {[lsearch -exact -sorted $exempt $name] >= 0} continue
    if {[timed $category $name]} continue
    fail "$category: $name"
  }
}
if {$unstitched > 0} {
  puts "CHECK NOTE: $unstitched scan pins have no driver until the chains are stitched"
}

if {$stage ne "synth"} {
  # Macro placement
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro $name has orientation [$inst getOrient], which turns its supply columns"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # Supply pins
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }

  # Core grid
  # Standard cells are not yet on their rows after global placement, so only
  # fixed instances (macros and pads) are held to the grid here.
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    set grid_log [utl::teeStringEnd]
    if {$failed} {
      fail "grid $net: $message"
    }
    foreach line [split $grid_log "\n"] {
      if {[string match {*WARNING PSM-*} $line] || [string match {*ERROR PSM-*} $line]} {
        fail "grid $net: $line"
      }
    }
  }
}

if {$findings > 0} {
  puts "CHECK $stage: $findings findings"
  exit 1
}
puts "CHECK $stage: clean"
