# Bad input for scripts/check_floorplan.tcl, with expected store 0 moved west
# by hand to 30 um from expected store 1. The check must fail.
#
#   scripts/check_floorplan.sh build/flow/placed.odb tests/cases/check_floorplan_moved_macro.tcl

set block [ord::get_db_block]
set moved [$block findInst u_core/u_checker0/u_expected/u_macro]
set beside [$block findInst u_core/u_checker1/u_expected/u_macro]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$beside getBBox] xMax] + [ord::microns_to_dbu 30]}] [lindex [$moved getLocation] 1]
$moved setPlacementStatus FIRM
