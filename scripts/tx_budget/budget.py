#!/usr/bin/env python3
"""Window budget of a transmit pin from its clock-expanded setup and hold reports."""

import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parents[2] / "build" / "tx_budget"
POINT = re.compile(r"^\s*(?:[-\d.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
ADJUST = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|output external delay)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack")


def read_report(path):
    """Launch points, capture points, adjustments and slack of one report."""
    sides = [[], []]
    side = 0
    adjust = {}
    slack = None
    for line in path.read_text().splitlines():
        if "clock tx1_clk (fall edge)" in line or "clock tx0_clk (fall edge)" in line:
            side = 1
        match = POINT.match(line)
        if match:
            delay, time, edge, pin, cell = match.groups()
            sides[side].append({"pin": pin, "cell": cell, "edge": edge, "delay": float(delay), "time": float(time)})
            continue
        match = ADJUST.match(line)
        if match and side == 1:
            adjust[match.group(3)] = float(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    return sides[0], sides[1], adjust, slack


def divergence(launch, capture):
    common = 0
    while launch[common]["pin"] == capture[common]["pin"]:
        common += 1
    return common


def instance(point):
    return point["pin"].rsplit("/", 1)[0] if "/" in point["pin"] else point["pin"]


def is_output(point):
    return point["pin"].rsplit("/", 1)[-1] in ("X", "Y", "Q", "GCLK", "p2c", "pad") and "/" in point["pin"]


def segments(points, start, kind):
    """Group the path points after the divergence into named segments."""
    groups = {}
    order = []

    def add(name, value):
        if name not in groups:
            groups[name] = 0.0
            order.append(name)
        groups[name] += value

    before_register = True
    for point in points[start:]:
        cell = point["cell"]
        output = is_output(point)
        if kind == "launch":
            if before_register and not (output and cell.startswith("sg13g2_sdf")):
                add("tree branch to register", point["delay"])
                continue
            before_register = False
            if output and cell.startswith("sg13g2_sdf"):
                add(f"register clock to Q ({cell})", point["delay"])
            elif output and cell == "sg13g2_IOPadOut30mA":
                edge = "rising" if point["edge"] == "^" else "falling"
                add(f"data pad ({edge})", point["delay"])
            else:
                add("wires", point["delay"])
        else:
            if cell.startswith("sg13g2_slgcp") and output:
                add(f"clock gate ({cell})", point["delay"])
                before_register = False
            elif before_register:
                add("tree branch to gate", point["delay"])
            elif output and "clock_delay" in point["pin"]:
                name = instance(point)
                add(f"trim buffer {name[:-5]} ({cell})", point["delay"])
            elif output and cell.startswith("sg13g2_inv"):
                add(f"inverter ({cell})", point["delay"])
            elif output and cell == "sg13g2_IOPadOut30mA":
                add("clock pad (falling)", point["delay"])
            else:
                add("wires", point["delay"])
    return sorted(order, key=rank), groups


def rank(name):
    for index, word in enumerate(("tree", "register", "clock gate", "trim", "inverter", "wires", "pad")):
        if word in name:
            return index
    return len(name)


def budget(pin):
    tag = pin.replace("[", "_").replace("]", "")
    late = {}
    for variant in ("fine", "nominal"):
        setup = read_report(HERE / f"{tag}_max_{variant}.rpt")
        hold = read_report(HERE / f"{tag}_min_{variant}.rpt")
        late[variant] = (setup, hold)

    rows = []
    (s_launch, s_capture, s_adjust, s_slack), (h_launch, h_capture, h_adjust, h_slack) = late["fine"]
    (n_s_launch, n_s_capture, _, _), (n_h_launch, n_h_capture, _, _) = late["nominal"]

    common = divergence(s_launch, s_capture)
    assert common == divergence(h_launch, h_capture)
    split = s_launch[common - 1]["pin"]
    s_common_late = s_launch[common - 1]["time"]
    s_common_early = s_capture[common - 1]["time"]
    n_common_late = n_s_launch[common - 1]["time"]
    n_common_early = n_s_capture[common - 1]["time"]
    common_ocv = (s_common_late - n_common_late) + (n_common_early - s_common_early)
    rows.append((f"common vclk path to {split.split('/')[0]}, in launch", s_common_late, h_launch[common - 1]["time"], common_ocv))
    rows.append((f"common vclk path, in capture", s_capture[common - 1]["time"], h_capture[common - 1]["time"], common_ocv))
    rows.append(("CRPR credit", s_adjust["clock reconvergence pessimism"], -h_adjust["clock reconvergence pessimism"], -2 * common_ocv))

    for kind, s_points, h_points, n_s_points, n_h_points in (
        ("launch", s_launch, h_launch, n_s_launch, n_h_launch),
        ("capture", s_capture, h_capture, n_s_capture, n_h_capture),
    ):
        s_order, s_groups = segments(s_points, common, kind)
        h_order, h_groups = segments(h_points, common, kind)
        _, n_s_groups = segments(n_s_points, common, kind)
        _, n_h_groups = segments(n_h_points, common, kind)
        if kind == "launch":
            # setup takes the data edge the late path found, hold the early one
            for s_name, h_name in zip(s_order, h_order):
                label = s_name if s_name == h_name else f"{s_name[:-1]} / {h_name.split('(')[-1]}"
                ocv = (s_groups[s_name] - n_s_groups[s_name]) + (n_h_groups[h_name] - h_groups[h_name])
                rows.append((f"launch: {label}", s_groups[s_name], h_groups[h_name], ocv))
        else:
            for name in s_order:
                ocv = (h_groups[name] - n_h_groups[name]) + (n_s_groups[name] - s_groups[name])
                rows.append((f"capture: {name}", s_groups[name], h_groups[name], ocv))

    rows.append(("clock uncertainty", s_adjust["clock uncertainty"], h_adjust["clock uncertainty"], None))
    rows.append(("output delay", s_adjust["output external delay"], h_adjust["output external delay"], None))
    return rows, s_slack, h_slack


def spread(name, setup, hold):
    if name.startswith("common vclk path to") or name.startswith("launch"):
        return setup - hold
    if name.startswith("common vclk path, in capture") or name.startswith("capture"):
        return hold - setup
    if name == "CRPR credit":
        return -(setup + hold)
    if name == "clock uncertainty":
        return hold - setup
    return None


def lane(name):
    pins = [f"{name}_data[{bit}]" for bit in range(8)] + [f"{name}_strobe"]
    lines = [f".. list-table:: {name} launch registers and slacks at slow corner (ns)", "   :header-rows: 1", ""]
    header = ["pin", "leaf buffer", "register clock, late / early", "clock to Q, late / early",
              "pin, late / early", "setup slack", "hold slack", "sum"]
    rows = [header]
    setups = []
    holds = []
    for pin in pins:
        tag = pin.replace("[", "_").replace("]", "")
        s_launch, _, _, s_slack = read_report(HERE / f"{tag}_max_fine.rpt")
        h_launch, _, _, h_slack = read_report(HERE / f"{tag}_min_fine.rpt")
        clock = next(index for index, point in enumerate(s_launch) if point["pin"].endswith("/CLK"))
        leaf = s_launch[clock - 1]["pin"].split("/")[0]
        setups.append(s_slack)
        holds.append(h_slack)
        rows.append([pin, leaf,
                     f"{s_launch[clock]['time']:.3f} / {h_launch[clock]['time']:.3f}",
                     f"{s_launch[clock + 1]['delay']:.3f} / {h_launch[clock + 1]['delay']:.3f}",
                     f"{s_launch[-1]['time']:.3f} / {h_launch[-1]['time']:.3f}",
                     f"{s_slack:+.3f}", f"{h_slack:+.3f}", f"{s_slack + h_slack:+.3f}"])
    for row in rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    print("\n".join(lines))
    print()
    print(f"worst setup {min(setups):+.3f}, worst hold {min(holds):+.3f}, lane sum {min(setups) + min(holds):+.3f}")


def main():
    if sys.argv[1:2] == ["--lane"]:
        lane(sys.argv[2])
        return
    pins = sys.argv[1:] or ["tx1_data[3]", "tx1_data[0]"]
    results = {pin: budget(pin) for pin in pins}
    first = pins[0]
    rows, s_slack, h_slack = results[first]

    lines = []
    lines.append(f".. list-table:: {first} window at slow corner, run 8 (ns)")
    lines.append("   :header-rows: 1")
    lines.append("")
    header = ["segment", "setup check", "hold check", "spread", "of which OCV"] + [f"{pin} spread" for pin in pins[1:]]
    lines.append("   * - " + header[0])
    for cell in header[1:]:
        lines.append("     - " + cell)
    totals = {pin: 0.0 for pin in pins}
    ocv_total = 0.0
    for index, (name, setup, hold, ocv) in enumerate(rows):
        value = spread(name, setup, hold)
        cells = [name, f"{setup:+.3f}", f"{hold:+.3f}"]
        if value is None:
            cells += ["window 1.400", ""]
        else:
            totals[first] += value
            cells.append(f"{value:+.3f}")
            cells.append("" if ocv is None else f"{ocv:+.3f}")
            if ocv is not None:
                ocv_total += ocv
        for pin in pins[1:]:
            other = results[pin][0][index]
            other_value = spread(other[0], other[1], other[2])
            if other_value is None:
                cells.append("")
            else:
                totals[pin] += other_value
                cells.append(f"{other_value:+.3f}")
        lines.append("   * - " + cells[0])
        for cell in cells[1:]:
            lines.append("     - " + cell)
    cells = ["sum of spreads", "", "", f"{totals[first]:+.3f}", f"{ocv_total:+.3f}"] + [f"{totals[pin]:+.3f}" for pin in pins[1:]]
    lines.append("   * - " + cells[0])
    for cell in cells[1:]:
        lines.append("     - " + cell)
    for label, index in (("setup slack", 1), ("hold slack", 2)):
        cells = [label, "", "", f"{results[first][index]:+.3f}", ""] + [f"{results[pin][index]:+.3f}" for pin in pins[1:]]
        lines.append("   * - " + cells[0])
        for cell in cells[1:]:
            lines.append("     - " + cell)
    cells = ["1.4 - (setup + hold slack)", "", "", f"{1.4 - s_slack - h_slack:+.3f}", ""] + \
        [f"{1.4 - results[pin][1] - results[pin][2]:+.3f}" for pin in pins[1:]]
    lines.append("   * - " + cells[0])
    for cell in cells[1:]:
        lines.append("     - " + cell)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
