#!/usr/bin/env bash
# Supplies of a Liberty view: each of the four is one pg_pin with a voltage
#
#   scripts/views/supplies.sh LIBERTY
set -uo pipefail
lib=${1:?Liberty view}
status=0
for supply in VDD VSS IOVDD IOVSS; do
  if [ "$(grep -c "pg_pin(\"$supply\")" "$lib" 2>/dev/null)" = 1 ] &&
     grep -q "voltage_map ($supply, " "$lib"; then
    echo "PASS  $supply is a pg_pin with a voltage"
  else
    echo "FAIL  $supply is not one pg_pin with a voltage_map entry"
    status=1
  fi
done
exit $status
