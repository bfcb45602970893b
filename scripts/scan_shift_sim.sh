#!/bin/sh
# Scan shift simulation of a placed or later database: scan_shift_sim.sh DATABASE [EDIT.tcl]
set -eu
database=$(realpath "${1:?usage: scan_shift_sim.sh DATABASE [EDIT.tcl]}")
edit=${2:+$(realpath "$2")}
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must point at the IHP kit}"

name=$(basename "$database" .odb)
if [ -n "$edit" ]; then
  name=$name-$(basename "$edit" .tcl)
fi
work=build/scan_shift/$name
rm -rf "$work"
mkdir -p "$work"

# Netlist and chain lengths
SCAN_DB=$database SCAN_EDIT=$edit SCAN_WORK=$work \
  openroad -no_init -exit scripts/scan_shift_netlist.tcl > "$work/netlist.log" 2>&1 || {
  tail -20 "$work/netlist.log"
  echo "scan shift: FAIL, no netlist from $database"
  exit 1
}
grep '^applying' "$work/netlist.log" || true

# Cell models
# Functional models come from the kit's Liberty. The Liberty gives the clock
# gates only as a state table, so they take the project's own model.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func -ignore_miss_data_latch \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# Pad models
# The kit's pad models declare the pad pin inout, which Verilator will not
# drive from a top-level input, so the pads are plain wires here.
{
  echo 'module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule'
  for strength in 4mA 16mA 30mA; do
    echo "module sg13g2_IOPadOut$strength (input c2p, output pad); assign pad = c2p; endmodule"
  done
  for supply in IOVdd IOVss Vdd Vss; do
    echo "module sg13g2_IOPad$supply (); endmodule"
  done
} > "$work/pads.v"

# Build
start=$(date +%s)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$work/pads.v" \
  tests/models/sg13g2_slgcp_1.v \
  "$work/cells.v" "$work/netlist.v" scripts/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "scan shift: FAIL, the netlist did not build"
  exit 1
}
echo "built in $(($(date +%s) - start)) s"

# Shift
start=$(date +%s)
status=0
"$work/obj/scan_shift" $(cat "$work/lengths.txt") > "$work/shift.log" 2>&1 || status=$?
grep -E '^(chain|scan shift)' "$work/shift.log" || tail -20 "$work/shift.log"
echo "simulated in $(($(date +%s) - start)) s"
if [ "$status" -ne 0 ] || ! grep -q '^scan shift: PASS' "$work/shift.log"; then
  exit 1
fi
