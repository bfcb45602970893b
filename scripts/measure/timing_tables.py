#!/usr/bin/env python3
"""Pin timing and clock insertion tables for the documents: timing_tables.py MEASURE_DIR RUN [OUTPUT.rst]"""

import csv
import re
import sys
import textwrap
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CORNERS = ("slow", "fast")
LANES = (0, 1)

# Limits, as the specification gives them
TRANSMIT_WINDOW = 0.7
RECEIVE_WINDOW = 2.5
CORE_LOW, CORE_HIGH = 2.5, 3.5
CORE_SKEW = 0.6
CLOCK_SKEW = 0.5
CAPTURE_SKEW = 0.5


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def read_csv(path, columns):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in columns if name not in (reader.fieldnames or ())]
        if missing:
            raise Unreadable(f"{path} has no column {', '.join(missing)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[name] in (None, "") for name in columns):
                raise Unreadable(f"{path} line {line} cannot be read")
            rows.append((f"{path.name} line {line}", row))
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


def lane_pins(direction, lane):
    return [f"{direction}{lane}_data[{bit}]" for bit in range(8)] + [f"{direction}{lane}_strobe"]


def check_pins(rows, expected, path):
    found = [row["pin"] for _, row in rows]
    if sorted(found) != sorted(expected):
        raise Unreadable(f"{path} holds pins {', '.join(found)}, expected {', '.join(expected)}")


def read_verdict(text, where):
    if text not in ("PASS", "FAIL"):
        raise Unreadable(f"{where}: verdict '{text}'")
    return text == "PASS"


# The measure scripts name their database and parasitics in their logs.
def read_source(folder, script, corner):
    path = folder / f"{script}_{corner}.log"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    for line in path.read_text(errors="replace").splitlines():
        match = re.fullmatch(r"(\S+), (\w+) corner, parasitics (.+)", line.strip())
        if match:
            if match.group(2) != corner:
                raise Unreadable(f"{path} is for the {match.group(2)} corner")
            return f"{match.group(1)} with parasitics {match.group(3)}"
    raise Unreadable(f"{path} names no database and parasitics")


def read_lane(folder, direction, lane, corner, columns):
    path = folder / f"lane_{direction}{lane}_{corner}.csv"
    rows = read_csv(path, ("pin", *columns, "setup slack ns", "hold slack ns", "verdict"))
    check_pins(rows, lane_pins(direction, lane), path)
    pins = {}
    for where, row in rows:
        pin = {name: number(row[f"{name} slack ns"], where) for name in ("setup", "hold")}
        pin["pass"] = read_verdict(row["verdict"], where)
        pins[row["pin"]] = (where, row, pin)
    return pins


def read_transmit(folder, lane, corner):
    pins = read_lane(folder, "tx", lane, corner, ("early offset ns", "late offset ns"))
    for where, row, pin in pins.values():
        for side in ("early", "late"):
            pin[side] = number(row[f"{side} offset ns"], where)
    return {name: pin for name, (_, _, pin) in pins.items()}


def read_receive(folder, lane, corner):
    pins = read_lane(folder, "rx", lane, corner, ("capture register", "capture clock ns"))
    for where, row, pin in pins.values():
        pin["registers"] = row["capture register"].split()
        pin["clocks"] = [number(value, where) for value in row["capture clock ns"].split()]
        if not pin["registers"] or len(pin["registers"]) != len(pin["clocks"]):
            raise Unreadable(f"{where}: {len(pin['registers'])} capture registers against "
                             f"{len(pin['clocks'])} clock arrivals")
    return {name: pin for name, (_, _, pin) in pins.items()}


def read_insertion(folder, corner):
    path = folder / f"clock_insertion_{corner}.csv"
    columns = ("clock", "pins", "min_ns", "mean_ns", "max_ns", "skew_ns", "verdict")
    clocks = {}
    for where, row in read_csv(path, columns):
        figures = {name: number(row[f"{name}_ns"], where) for name in ("min", "mean", "max", "skew")}
        figures["pins"] = int(number(row["pins"], where))
        clocks[row["clock"]] = figures
    missing = [clock for clock in ("core_clk", "vclk", "hclk", "rx_clk0", "rx_clk1") if clock not in clocks]
    if missing:
        raise Unreadable(f"{path} has no row for {', '.join(missing)}")
    return clocks


# Earliest and latest core_clk pins, from the table of every clock pin: the
# earliest by its early arrival and the latest by its late one. Pins that tie
# at the table's 1 ps resolution are named, up to three.
def read_core_pins(folder, corner, summary):
    path = folder / f"clock_pins_{corner}.csv"
    pins = []
    for where, row in read_csv(path, ("clock", "pin", "early_ns", "late_ns")):
        if row["clock"] == "core_clk":
            pins.append((number(row["early_ns"], where), number(row["late_ns"], where), row["pin"]))
    if len(pins) != summary["pins"]:
        raise Unreadable(f"{path} lists {len(pins)} core_clk pins, clock_insertion_{corner}.csv {summary['pins']}")
    earliest = min(early for early, _, _ in pins)
    latest = max(late for _, late, _ in pins)
    if abs(earliest - summary["min"]) > 0.0005 or abs(latest - summary["max"]) > 0.0005:
        raise Unreadable(f"{path} spans {earliest:.3f} to {latest:.3f} ns, "
                         f"clock_insertion_{corner}.csv {summary['min']:.3f} to {summary['max']:.3f} ns")
    srams = [(early, late) for early, late, pin in pins if re.search(r"/[A-Z]_CLK$", pin)]
    return {
        "earliest": sorted(pin for early, _, pin in pins if early == earliest),
        "latest": sorted(pin for _, late, pin in pins if late == latest),
        "flops": len(pins) - len(srams),
        "srams": len(srams),
        "sram_min": min(early for early, _ in srams) if srams else None,
        "sram_max": max(late for _, late in srams) if srams else None,
    }


PORT_GROUPS = ("start", "host_inputs", "host_outputs")


def read_ports(folder, corner):
    path = folder / f"ports_{corner}.csv"
    groups = {}
    for where, row in read_csv(path, ("group", "ports", "setup slack ns", "setup end", "hold slack ns", "hold end",
                                      "verdict")):
        groups[row["group"]] = {
            "ports": int(number(row["ports"], where)),
            "setup": number(row["setup slack ns"], where),
            "hold": number(row["hold slack ns"], where),
            "pass": read_verdict(row["verdict"], where),
        }
    missing = [group for group in PORT_GROUPS if group not in groups]
    if missing:
        raise Unreadable(f"{path} has no row for {', '.join(missing)}")
    return groups


def read_all(folder):
    data = {"transmit": {}, "receive": {}, "clocks": {}, "core_pins": {}, "ports": {}, "source": {}}
    for corner in CORNERS:
        for lane in LANES:
            data["transmit"][lane, corner] = read_transmit(folder, lane, corner)
            data["receive"][lane, corner] = read_receive(folder, lane, corner)
        data["clocks"][corner] = read_insertion(folder, corner)
        data["core_pins"][corner] = read_core_pins(folder, corner, data["clocks"][corner]["core_clk"])
        data["ports"][corner] = read_ports(folder, corner)
        sources = {read_source(folder, script, corner) for script in ("lane_tables", "clock_insertion", "port_timing")}
        if len(sources) != 1:
            raise Unreadable(f"the {corner} corner tables come from different inputs: {'; '.join(sorted(sources))}")
        data["source"][corner] = sources.pop()
    return data


def signed(value):
    return f"{value:+.3f}"


def plain(value):
    return f"{value:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in (header, *rows):
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {field}" for field in row[1:]]
    return lines + [""]


def paragraph(text):
    return textwrap.fill(text, width=78).splitlines() + [""]


def pin_names(pins):
    return ", ".join(pins[:3]) + (f" and {len(pins) - 3} more" if len(pins) > 3 else "")


# Worst figure over both lanes, and how many pins miss
def worst(data, kind, figure, corner):
    values = [pin[figure] for lane in LANES for pin in data[kind][lane, corner].values()]
    return min(values), sum(value < 0 for value in values), len(values)


def slack_cell(data, kind, figure, corner):
    value, misses, count = worst(data, kind, figure, corner)
    return f"{signed(value)}" + (f", {misses} of {count} pins miss" if misses else "")


def targets(data):
    clocks = data["clocks"]
    rows = []

    def add(target, judged, slow, fast, met):
        rows.append((target, judged, slow, fast, "met" if met else "missed"))

    for kind, label, window in (("transmit", "transmit", f"±{TRANSMIT_WINDOW} ns"),
                                ("receive", "receive", f"{RECEIVE_WINDOW} ns either side")):
        add(f"{label} setup slack, window {window}", "slow",
            slack_cell(data, kind, "setup", "slow"), slack_cell(data, kind, "setup", "fast"),
            worst(data, kind, "setup", "slow")[0] >= 0)
        add(f"{label} hold slack, window {window}", "slow and fast",
            slack_cell(data, kind, "hold", "slow"), slack_cell(data, kind, "hold", "fast"),
            all(worst(data, kind, "hold", corner)[0] >= 0 for corner in CORNERS))

    add(f"receive capture skew, under {CAPTURE_SKEW} ns a lane", "slow",
        ", ".join(plain(clocks["slow"][f"rx_clk{lane}"]["skew"]) for lane in LANES),
        ", ".join(plain(clocks["fast"][f"rx_clk{lane}"]["skew"]) for lane in LANES),
        all(clocks["slow"][f"rx_clk{lane}"]["skew"] < CAPTURE_SKEW for lane in LANES))

    core = {corner: clocks[corner]["core_clk"] for corner in CORNERS}
    add(f"core_clk insertion, {CORE_LOW} to {CORE_HIGH} ns at every pin", "slow",
        *(f"{plain(core[corner]['min'])} to {plain(core[corner]['max'])}" for corner in CORNERS),
        core["slow"]["min"] >= CORE_LOW and core["slow"]["max"] <= CORE_HIGH)
    add(f"core_clk skew, under {CORE_SKEW} ns", "slow",
        plain(core["slow"]["skew"]), plain(core["fast"]["skew"]), core["slow"]["skew"] < CORE_SKEW)
    for clock in ("vclk", "hclk"):
        add(f"{clock} skew, under {CLOCK_SKEW} ns", "slow",
            plain(clocks["slow"][clock]["skew"]), plain(clocks["fast"][clock]["skew"]),
            clocks["slow"][clock]["skew"] < CLOCK_SKEW)

    ports = data["ports"]
    for group, label in (("start", "start strobe, valid 4.0 ns after core_clk to 2.0 ns after the next edge"),
                         ("host_inputs", "host link inputs, valid 9 ns after hclk to 2 ns after the next edge"),
                         ("host_outputs", "host link outputs, valid within 12 ns of hclk")):
        add(f"{label}, setup and hold slack", "slow and fast",
            *(f"{signed(ports[corner][group]['setup'])}, {signed(ports[corner][group]['hold'])}" for corner in CORNERS),
            all(ports[corner][group]["setup"] >= 0 and ports[corner][group]["hold"] >= 0 for corner in CORNERS))
    return rows


# The tables print slacks to 1 ps, so a verdict is only doubted beyond that.
def check_verdicts(data):
    for corner, groups in data["ports"].items():
        for group, figures in groups.items():
            slack = min(figures["setup"], figures["hold"])
            if (figures["pass"] and slack < -0.0005) or (not figures["pass"] and slack > 0.0005):
                raise Unreadable(f"{group} at {corner}: the verdict disagrees with its slacks")
    for kind in ("transmit", "receive"):
        for (lane, corner), pins in data[kind].items():
            for name, pin in pins.items():
                slack = min(pin["setup"], pin["hold"])
                if (pin["pass"] and slack < -0.0005) or (not pin["pass"] and slack > 0.0005):
                    raise Unreadable(f"{kind} lane {lane} at {corner}: {name}'s verdict disagrees with its slacks")


def transmit_section(data):
    lines = ["Transmit lanes", "--------------", ""]
    lines += paragraph(
        "Each row gives a pin's change against its lane's forwarded-clock falling edge, made by the same "
        "vclk edge. The offsets carry the 5% OCV (late data against the early clock edge, early data against "
        "the late one). The slacks are the margins to the window's late (setup) and early (hold) side, after "
        "OCV, the 50 ps uncertainty and the common-path credit. All figures are in ns.")
    for lane in LANES:
        rows = []
        for name in lane_pins("tx", lane):
            row = [name]
            for corner in CORNERS:
                pin = data["transmit"][lane, corner][name]
                row += [signed(pin["early"]), signed(pin["late"]), signed(pin["setup"]), signed(pin["hold"])]
            rows.append(row)
        header = ["pin"] + [f"{corner} {figure}" for corner in CORNERS
                            for figure in ("earliest", "latest", "setup", "hold")]
        lines += list_table(f"tx{lane}, against tx{lane}_clk falling", header, rows)
    for corner in CORNERS:
        setup, setup_misses, count = worst(data, "transmit", "setup", corner)
        hold, hold_misses, _ = worst(data, "transmit", "hold", corner)
        offsets = [pin[side] for lane in LANES for pin in data["transmit"][lane, corner].values()
                   for side in ("early", "late")]
        text = (f"At the {corner} corner the offsets span {signed(min(offsets))} to {signed(max(offsets))} ns. ")
        text += (f"{setup_misses} of {count} pins miss setup, by up to {-setup:.3f} ns, " if setup_misses
                 else f"Setup is met on every pin (worst {signed(setup)} ns), ")
        text += (f"and {hold_misses} miss hold, by up to {-hold:.3f} ns." if hold_misses
                 else f"and hold on every pin (worst {signed(hold)} ns).")
        lines += paragraph(text)
    return lines


def receive_section(data):
    lines = ["Receive lanes", "-------------", ""]
    lines += paragraph(
        "Data and strobe are valid from 2.5 ns before to 2.5 ns after the rx clock's rising edge at the "
        "pins. Setup and hold slack are taken at each pin's capture register with OCV and the clock's "
        "uncertainty. The capture clock is the rx clock's arrival at that register with OCV, the late one at "
        "the slow corner and the early one at the fast corner. The "
        "lane's capture skew is taken with OCV over the lane's capture registers, as the clock insertion "
        "section below describes. All figures are in ns.")
    for lane in LANES:
        rows = []
        for name in lane_pins("rx", lane):
            pins = {corner: data["receive"][lane, corner][name] for corner in CORNERS}
            if pins["slow"]["registers"] != pins["fast"]["registers"]:
                raise Unreadable(f"rx{lane}: {name} has other capture registers at slow and at fast")
            row = [name, " ".join(pins["slow"]["registers"])]
            for corner in CORNERS:
                row += [" ".join(plain(value) for value in pins[corner]["clocks"]),
                        signed(pins[corner]["setup"]), signed(pins[corner]["hold"])]
            rows.append(row)
        header = ["pin", "capture register"] + [f"{corner} {figure}" for corner in CORNERS
                                                for figure in ("clock", "setup", "hold")]
        lines += list_table(f"rx{lane}, against rx_clk{lane} rising", header, rows)
        skews = {corner: data["clocks"][corner][f"rx_clk{lane}"] for corner in CORNERS}
        lines += paragraph(
            f"The capture skew of rx{lane} is {plain(skews['slow']['skew'])} ns at the slow corner "
            f"({plain(skews['slow']['min'])} to {plain(skews['slow']['max'])} ns) and "
            f"{plain(skews['fast']['skew'])} ns at the fast corner.")
    return lines


def clock_section(data):
    lines = ["Clock insertion", "---------------", ""]
    core = data["core_pins"]["slow"]
    lines += paragraph(
        f"Insertion is the clock's arrival at each register clock pin, counted from the chip's clock pin "
        f"and so through the input pad. It is taken with the constraints' 5% OCV derates. The minimum is "
        f"the earliest early arrival and the maximum the latest late arrival, and the mean is that of the late "
        f"arrivals. A skew pairs the late arrival at one pin with the early arrival at another, less the "
        f"common-path credit (late minus early arrival) at the pin where their two clock paths part. "
        f"core_clk is taken at "
        f"{core['flops']:,} flop and {core['srams']} SRAM clock pins, vclk and hclk at every flop they clock. "
        f"All figures are in ns.")
    rows = []
    for clock in ("core_clk", "vclk", "hclk"):
        for corner in CORNERS:
            figures = data["clocks"][corner][clock]
            rows.append([clock, corner, f"{figures['pins']:,}", plain(figures["min"]), plain(figures["mean"]),
                         plain(figures["max"]), plain(figures["skew"])])
    lines += list_table("Insertion and skew", ["clock", "corner", "pins", "minimum", "mean", "maximum", "skew"], rows)

    rows = []
    for corner in CORNERS:
        pins = data["core_pins"][corner]
        figures = data["clocks"][corner]["core_clk"]
        rows.append([corner, f"{plain(figures['min'])}: {pin_names(pins['earliest'])}",
                     f"{plain(figures['max'])}: {pin_names(pins['latest'])}",
                     f"{plain(pins['sram_min'])} to {plain(pins['sram_max'])}" if pins["srams"] else "none"])
    lines += list_table("core_clk earliest and latest pins", ["corner", "earliest", "latest", "SRAM clock pins"], rows)
    return lines


def document(data, folder, run):
    lines = [
        f".. Generated by scripts/measure/timing_tables.py from {folder} ({run}). Do not edit by hand.",
        "",
        "Pin timing and clock insertion",
        "==============================",
        "",
    ]
    lines += paragraph(
        f"The figures below ({run}) were measured by scripts/measure/lane_tables.tcl, "
        f"scripts/measure/clock_insertion.tcl and scripts/measure/port_timing.tcl, one corner at a time, at slow (1.08 V, 125 C) "
        f"from {data['source']['slow']} and at fast (1.32 V, -40 C) from {data['source']['fast']}. "
        "Setup and every window are judged at the slow corner, and hold at the slow and at the fast corner. "
        "The fast figures of the other targets are shown for reference.")
    lines += list_table(f"Targets ({run}), worst slack or figure in ns",
                        ["target", "judged at", "slow", "fast", "result"], targets(data))
    lines += transmit_section(data) + receive_section(data) + clock_section(data)
    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (3, 4):
        print("FAIL  timing tables: usage: timing_tables.py MEASURE_DIR RUN [OUTPUT.rst]")
        sys.exit(1)
    folder = Path(sys.argv[1])
    run = sys.argv[2]
    output = Path(sys.argv[3]) if len(sys.argv) == 4 else PROJECT / "doc" / "timing_tables.rst"
    try:
        data = read_all(folder)
        check_verdicts(data)
        text = document(data, folder, run)
    except Unreadable as error:
        print(f"FAIL  timing tables: {error}")
        sys.exit(1)
    output.write_text(text)
    print(f"PASS  timing tables of {run} from {folder}, written to {output}")


if __name__ == "__main__":
    main()
