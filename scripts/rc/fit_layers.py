"""Per-layer wire capacitance fitted from a routed DEF and the wire capacitance per net."""

import csv
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(def_path):
    # Length of each net's wiring by layer, in um, from the NETS section
    lengths = {}
    units = 1000.0
    in_nets = False
    name = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            lengths[name] = [0.0] * len(LAYERS)
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
        if not match or name is None:
            continue
        layer, rest = match.groups()
        if layer not in LAYERS:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (float(x), float(y))
                continue
            px, py = previous
            nx = px if x == "*" else float(x)
            ny = py if y == "*" else float(y)
            lengths[name][LAYERS.index(layer)] += (abs(nx - px) + abs(ny - py)) / units
            previous = (nx, ny)
    return lengths


def read_caps(path):
    return {row["net"]: row for row in csv.DictReader(open(path), delimiter="\t")}


def main():
    def_path, extracted_path, estimated_path = sys.argv[1:4]
    lengths = routed_lengths(def_path)
    extracted = read_caps(extracted_path)
    estimated = read_caps(estimated_path)

    rows = []
    caps = []
    for name, row in extracted.items():
        key = name.replace("\\", "")
        if key not in lengths or row["clock"] == "1":
            continue
        total = sum(lengths[key])
        if total < 20.0:
            continue
        rows.append(lengths[key])
        caps.append(float(row["wire_fF"]))
    matrix = numpy.array(rows)
    vector = numpy.array(caps)
    fit, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    print(f"nets fitted: {len(rows)}, routed length {matrix.sum():.0f} um")
    print("layer   length_um  share  fitted_fF_per_um")
    for index, layer in enumerate(LAYERS):
        share = matrix[:, index].sum() / matrix.sum()
        print(f"{layer:7s} {matrix[:, index].sum():10.0f} {share:6.1%} {fit[index]:.4f}")
    average = vector.sum() / matrix.sum()
    print(f"all     {matrix.sum():10.0f}        {average:.4f} (extracted wire fF over routed um)")

    # Estimate against extraction on the same nets
    common = [n for n in extracted if n in estimated and extracted[n]["clock"] == "0"]
    sum_extracted = sum(float(extracted[n]["wire_fF"]) for n in common)
    sum_estimated = sum(float(estimated[n]["wire_fF"]) for n in common)
    print(f"signal wire capacitance, estimate {sum_estimated:.0f} fF, extracted {sum_extracted:.0f} fF, "
          f"ratio {sum_extracted / sum_estimated:.3f}")


if __name__ == "__main__":
    main()
