# Scan flops
# Every register becomes its scan twin here, before the power grid, because
# scan_replace fails on IHP once the grid is built. Chains are stitched by
# location after global placement.
scan_replace
