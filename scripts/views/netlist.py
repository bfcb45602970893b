#!/usr/bin/env python3
"""The views' netlist against the one that sign-off simulated."""

import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

netlist, database, signoff = (Path(arg) for arg in sys.argv[1:4])
config = Path(sys.argv[4] if len(sys.argv) > 4 else "signoff/baddeck_pg.toml")
failures = 0


def verdict(ok, text):
    global failures
    print(("PASS  " if ok else "FAIL  ") + text)
    failures += not ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off's inputs
# [files] names the synthesised netlist and the database. Sign-off writes the
# final netlist from that database itself and simulates both.
settings = tomllib.loads(config.read_text())
files = settings["files"]
judged = files["odb"]
for name, value in settings.get("vars", {}).items():
    judged = judged.replace(f"${name}", value)
print(f"INFO  {config} [files]: synth {files['synth']}, odb {judged}")

report_path = signoff / "report.json"
if not report_path.is_file():
    verdict(False, f"no sign-off report {report_path}")
    sys.exit(1)
report = json.loads(report_path.read_text())
print(f"INFO  sign-off run {signoff}: {report.get('verdict')}")

# Database
recorded = report.get("inputs", {}).get(judged)
ours = sha256(database)
verdict(recorded == ours, f"views from {database} (sha256 {ours[:12]}), "
        f"sign-off judged {judged} (sha256 {(recorded or 'not recorded')[:12]})")

# Simulated netlist
# The gate simulation of the final netlist names its input on the yosys line
# of its flatten step.
command = signoff / "gatesim" / "final" / "flatten.log.cmd"
simulated = None
if command.is_file():
    found = re.search(r'read_verilog "([^"]+)"', command.read_text())
    simulated = Path(found.group(1)) if found else None
gatesim = report.get("checks", {}).get("gatesim", {})
runs = [item for item in gatesim.get("items", []) if item["name"].startswith("final/")]
passed = sum(item["status"] == "pass" for item in runs)
verdict(simulated is not None and simulated.is_file() and runs,
        f"sign-off simulated {simulated or 'no final netlist'}: {passed} of {len(runs)} runs passed")
if failures and (simulated is None or not simulated.is_file()):
    sys.exit(1)

same = sha256(netlist) == sha256(simulated)
verdict(same, f"{netlist} is {'identical to' if same else 'not'} the simulated netlist")
if not same:
    theirs = simulated.read_text().splitlines()
    for number, (line, other) in enumerate(zip(netlist.read_text().splitlines(), theirs), 1):
        if line != other:
            print(f"      first difference at line {number}: {line.strip()[:80]!r} against {other.strip()[:80]!r}")
            break

sys.exit(1 if failures else 0)
