#!/bin/sh
# Floorplan and scan targets of a placed database: check_floorplan.sh DATABASE [EDIT.tcl]
set -eu
cd "$(dirname "$0")/.."
CHECK_DB=$1 CHECK_EDIT=${2:-} exec openroad -no_init -exit scripts/check_floorplan.tcl
