# Bad input for scripts/measure/core_shape.tcl: the core is cut to 95% of its
# height at the north edge, so it is no longer square. The check must fail.
#
#   MEASURE_DB=build/flow/placed.odb MEASURE_EDIT=tests/cases/measure/core_short.tcl \
#     openroad -no_init -exit scripts/measure/core_shape.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 20}]]
