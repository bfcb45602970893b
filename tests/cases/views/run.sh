#!/usr/bin/env bash
# Bad inputs for the checks of scripts/views/. Every check must fail on its own.
#
#   tests/cases/views/run.sh VIEWS DATABASE SIGNOFF_RUN FLOW_RESULTS
set -uo pipefail
cd "$(dirname "$0")/../../.."

views=${1:?views folder}
database=${2:?database the views were written from}
signoff=${3:?sign-off output folder}
results=${4:?flow results folder with 6_final.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
blind=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "BLIND $name: the check passed"
    blind=1
  else
    echo "OK    $name: the check failed"
  fi
  grep '^FAIL' "$work/$name.log" | sed 's/^/      /'
}

# LEF with core_clk 10 um west of its bond pad and a die 1 um wider
python3 - "$views/baddeck_pg.lef" "$work/moved.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 1:g} BY", text, count=1)
pin = re.search(r"PIN core_clk\n.*?END core_clk", text, re.S)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
               lambda m: f"RECT  {float(m.group(1)) - 10:g} {m.group(2)} {float(m.group(3)) - 10:g} {m.group(4)}",
               pin.group(0))
open(sys.argv[2], "w").write(text.replace(pin.group(0), moved))
EOF
expect_failure lef_moved_pin python3 scripts/views/lef_gds.py "$work/moved.lef" "$views/baddeck_pg.gds"

# Liberty whose host_in_valid has lost its timing groups
python3 - "$views/baddeck_pg_slow.lib" "$work/baddeck_pg_slow.lib" <<'EOF'
import sys
text = open(sys.argv[1]).read()

def group_end(at):
    depth = 0
    for index in range(text.index("{", at), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1

start = text.index('pin("host_in_valid")')
end = group_end(start)
kept, at = [], start
while (timing := text.find("timing()", at, end)) >= 0:
    kept.append(text[at:timing])
    at = group_end(timing)
kept.append(text[at:end])
open(sys.argv[2], "w").write(text[:start] + "".join(kept) + text[end:])
EOF
expect_failure liberty_no_arc env VIEWS_LIB="$work/baddeck_pg_slow.lib" VIEWS_SDC="$views/baddeck_pg_func.sdc" \
  VIEWS_WORK="$work" sta -no_splash -exit scripts/views/liberty.tcl

# Liberty cut off halfway
head -c $(( $(stat -c %s "$views/baddeck_pg_typ.lib") / 2 )) "$views/baddeck_pg_typ.lib" > "$work/baddeck_pg_typ.lib"
expect_failure liberty_cut env VIEWS_LIB="$work/baddeck_pg_typ.lib" VIEWS_SDC="$views/baddeck_pg_func.sdc" \
  VIEWS_WORK="$work" sta -no_splash -exit scripts/views/liberty.tcl

# Liberty with tx0_clk a register output of vclk, as the model writer gives
# it, and tx1_clk not inverted
python3 - "$views/baddeck_pg_slow.lib" "$work/baddeck_pg_slow.lib" <<'EOF'
import sys
text = open(sys.argv[1]).read()
arc = "        timing_sense : negative_unate;\n        timing_type : combinational;\n"
for clock, new in (("tx0_clk", "        timing_type : falling_edge;\n"),
                   ("tx1_clk", arc.replace("negative", "positive"))):
    start = text.index(f'pin("{clock}")')
    at = text.index(arc, start)
    assert at < text.index("\n    }\n", start)
    text = text[:at] + new + text[at + len(arc):]
open(sys.argv[2], "w").write(text)
EOF
expect_failure liberty_clock_arcs env VIEWS_LIB="$work/baddeck_pg_slow.lib" VIEWS_SDC="$views/baddeck_pg_func.sdc" \
  VIEWS_WORK="$work" sta -no_splash -exit scripts/views/liberty.tcl

# Liberty whose VDD is a plain input, as the model writer gives it
sed 's/pg_pin("VDD")/pin("VDD")/' "$views/baddeck_pg_fast.lib" > "$work/baddeck_pg_fast.lib"
expect_failure liberty_plain_supply scripts/views/supplies.sh "$work/baddeck_pg_fast.lib"

# The flow's stock netlist, which leaves out the antenna diodes and bond pads
expect_failure netlist_stock python3 scripts/views/netlist.py "$results/6_final.v" "$database" "$signoff"

exit $blind
