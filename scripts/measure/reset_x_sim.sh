#!/usr/bin/env bash
# Four-state reset check in Icarus: reset_x_sim.sh rtl [MODULE.sv ...]  or  reset_x_sim.sh NETLIST.v
# A MODULE.sv replaces the RTL file that defines the same module. Logs go to build/measure/reset_x/.
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "$*" >&2
  echo "RESET X FAIL"
  exit 1
}

if [ $# -lt 1 ]; then
  fail "usage: $0 rtl [MODULE.sv ...] | $0 NETLIST.v"
fi
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog is not on the path"
[ -f tests/sim_models.f ] || fail "missing tests/sim_models.f"

bench=scripts/measure/reset_x_tb.v
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Models and defines
# Lines of sim_models.f are either -D defines or files under ${PDK_ROOT} or tests/.
defines=()
models=()
while read -r line; do
  case "$line" in
    '' | '#'* | '//'*) ;;
    -D*) defines+=("$line") ;;
    *) models+=("${line//\$\{PDK_ROOT\}/$PDK_ROOT}") ;;
  esac
done < tests/sim_models.f
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

if [ "$1" = rtl ]; then
  shift
  name=rtl
  [ -f design.json ] || fail "missing design.json"
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read the file list of design.json"
  [ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"

  # Replacement modules
  for replacement in "$@"; do
    [ -f "$replacement" ] || fail "missing $replacement"
    module=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -n 1)
    [ -n "$module" ] || fail "no module in $replacement"
    kept=()
    for source in "${sources[@]}"; do
      if grep -q "^[[:space:]]*module[[:space:]]\+$module\b" "$source"; then
        echo "module $module from $replacement instead of $source"
      else
        kept+=("$source")
      fi
    done
    [ ${#kept[@]} -lt ${#sources[@]} ] || fail "no RTL file defines module $module"
    sources=("${kept[@]}" "$replacement")
    name=rtl_$(basename "$replacement" .sv)
  done

  # Icarus 13 has no 'inside' operator, so each plain set membership is
  # written out as equalities in a scratch copy. Anything else is left for
  # iverilog to reject.
  files=()
  for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
    copy=$scratch/$(basename "$source")
    perl -pe 's/([A-Za-z_][A-Za-z0-9_]*(?:\[[^\]]*\])?)\s+inside\s*\{([^{}:\[\]]*)\}/
      my $left = $1; "(" . join(" || ", map { "$left == " . s#^\s+|\s+$##gr } split(",", $2)) . ")"/gex' \
      "$source" > "$copy"
    files+=("$copy")
  done
else
  netlist=$1
  [ $# -eq 1 ] || fail "a netlist takes no replacement modules"
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  name=$(basename "$netlist" .v)

  # The kit's cells replace the project's behavioural copies of a few of them.
  kit_models=()
  for model in "${models[@]}"; do
    case "$model" in
      tests/models/*) ;;
      *) kit_models+=("$model") ;;
    esac
  done
  models=("${kit_models[@]}")

  # The kit's flops switch in zero time. Behind a clock tree or a clock gate
  # the clock arrives some delta cycles late, and Icarus then lets the flop
  # take data launched on the same edge. A scratch copy of the cell models
  # gives Q and Q_N 100 ps.
  [ -f "$cells/sg13g2_stdcell.v" ] || fail "missing $cells/sg13g2_stdcell.v"
  sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
      -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
      "$cells/sg13g2_stdcell.v" > "$scratch/sg13g2_stdcell.v"
  delayed=$(grep -c 'buf #(0.1)' "$scratch/sg13g2_stdcell.v" || true)
  [ "$delayed" -gt 0 ] || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"
  # A layout netlist also lists the bond pads, which the kit models nowhere.
  # They only connect, so an empty module stands in.
  printf 'module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n' > "$scratch/bondpad.v"
  files=("$cells/sg13g2_udp.v" "$scratch/sg13g2_stdcell.v" "$scratch/bondpad.v" "$netlist")
fi

# Build and run
out=build/measure/reset_x/$name
mkdir -p "$out"
echo "building $name in $out"
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb "${defines[@]}" "${models[@]}" "${files[@]}" "$bench" \
  > "$out/build.log" 2>&1 || {
    grep -v 'sorry: constant selects\|sorry: ifnone' "$out/build.log" | tail -n 30 >&2
    fail "iverilog failed on $name"
  }

status=0
timeout 1200 vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$out/run.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status"
if grep -q 'RESET X FAIL' "$out/run.log"; then
  exit 1
fi
grep -q '^RESET X PASS$' "$out/run.log" || fail "no verdict in $out/run.log"
