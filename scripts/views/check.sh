#!/usr/bin/env bash
# Hand-off views, checked as an integrator reads them
#
#   scripts/views/check.sh VIEWS DATABASE SIGNOFF_RUN
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?views folder}
database=${2:?database the views were written from}
signoff=${3:?sign-off output folder}
here=scripts/views
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Files
for view in baddeck_pg.gds baddeck_pg.lef baddeck_pg.v baddeck_pg_func.sdc baddeck_pg_shift.sdc \
  baddeck_pg_{slow,typ,fast}.lib baddeck_pg_{slow,typ,fast}.spef; do
  [ -s "$views/$view" ] || { echo "FAIL  missing $views/$view"; status=1; }
done

# Parasitics scaling
for scaled in slow:1.12 typ:1 fast:0.88; do
  corner=${scaled%:*}
  unit=$(grep -m 1 '^\*C_UNIT' "$views/baddeck_pg_$corner.spef" 2>/dev/null)
  if [ "$unit" = "*C_UNIT ${scaled#*:} PF" ]; then
    echo "PASS  baddeck_pg_$corner.spef: $unit"
  else
    echo "FAIL  baddeck_pg_$corner.spef: '${unit:-no C_UNIT}', expected *C_UNIT ${scaled#*:} PF"
    status=1
  fi
done

echo "== LEF against GDS"
python3 $here/lef_gds.py "$views/baddeck_pg.lef" "$views/baddeck_pg.gds" || status=1

# The Liberty views are written in functional mode, so they are timed
# against that mode's SDC only.
for corner in slow typ fast; do
  echo "== Liberty, $corner corner"
  $here/supplies.sh "$views/baddeck_pg_$corner.lib" || status=1
  VIEWS_LIB=$views/baddeck_pg_$corner.lib VIEWS_SDC=$views/baddeck_pg_func.sdc VIEWS_WORK=$work \
    sta -no_splash -exit $here/liberty.tcl || status=1
done

echo "== Netlist against sign-off"
python3 $here/netlist.py "$views/baddeck_pg.v" "$database" "$signoff" || status=1

echo "views check: $([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
