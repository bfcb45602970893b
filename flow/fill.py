# Density fill for the chip GDS, on the kit's filler datatypes

import fnmatch
import math
import os
import resource
import sys
import time

import klayout.db as db


def fail(message):
    # Under klayout -b -r, sys.exit ends the script with status 0 (seen with
    # klayout -b -r on a one-line script), so a failure leaves the process
    # with status 1 itself.
    print(message)
    sys.stdout.flush()
    os._exit(1)


def option(name, default=None):
    # KLayout's -rd makes a global, a plain Python run takes name=value arguments
    if name in globals():
        return str(globals()[name])
    for argument in sys.argv[1:]:
        key, _, value = argument.partition("=")
        if key == name:
            return value
    return default


# Layers
LAYERS = {
    "Activ": (1, 0), "Activ.mask": (1, 20), "Activ.filler": (1, 22), "Activ.nofill": (1, 23),
    "GatPoly": (5, 0), "GatPoly.filler": (5, 22), "GatPoly.nofill": (5, 23),
    "Cont": (6, 0), "nSD.block": (7, 21), "pSD": (14, 0), "TRANS": (26, 0), "SalBlock": (28, 0),
    "NWell": (31, 0), "nBuLay": (32, 0), "PWell.block": (46, 21), "NoMetFiller": (160, 0),
    "EdgeSeal.boundary": (39, 4), "prBoundary": (189, 0), "Outline": (189, 4),
}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for metal, number in METALS.items():
    for suffix, datatype in (("", 0), (".filler", 22), (".nofill", 23), (".slit", 24)):
        LAYERS[metal + suffix] = (number, datatype)

# Fill rules
# Each fill is a list of box grids, placed first with the large box and then
# with the smaller ones in what is left. Distances are the kit's filler rules
# (AFil, GFil, MFil, TM1Fil, TM2Fil), some of them rounded up.
#
# The FEOL fill puts a GatPoly box over a smaller Activ box. The kit allows
# GatPoly filler over Activ filler with a 0.18 um end cap (GFil.j), and the
# two minimum densities cannot both be met from the free area side by side.
# Its keep-out is the union of the Activ and GatPoly filler rules, and it
# never enters a cell outline.


def grid(width, height, space, across=None, origins=((0.0, 0.0),)):
    # A grid is placed once per origin. The column pitch can be set apart
    # from the spacing when it has to follow the routing tracks.
    return {"size": (width, height), "pitch": (across or width + space, height + space),
            "space": space, "origins": origins}


FILLS = [
    {
        "name": "Activ+GatPoly",
        "shapes": [("GatPoly.filler", 0.0), ("Activ.filler", 0.3)],
        "boxes": [grid(4.6, 4.6, 0.8), grid(2.0, 2.0, 0.8)],
        "space": {
            "Activ": 1.1, "Activ.mask": 1.1, "GatPoly": 1.1, "Cont": 1.1, "pSD": 1.1,
            "nSD.block": 1.1, "SalBlock": 1.1, "TRANS": 1.1, "PWell.block": 1.5,
            "Activ.filler": 1.1, "GatPoly.filler": 1.1,
        },
        "edges": {"NWell": 1.1, "nBuLay": 1.1},
        "blocks": ["Activ.nofill", "GatPoly.nofill"],
        "outlines": "cells",
    },
]

# Metal2 channels
# Metal2 runs up the chip on 0.48 um tracks from the chip origin
# (flow/tracks.tcl), so the gap between two 0.2 um wires is a whole number
# of tracks. With 4 to 7 empty tracks it leaves 1.30 to 2.74 um after the
# clearance, which is where most of the free Metal2 in the core lies (run 8).
# Neither the 3 um box nor the 1 um grid fits such a gap, so a strip exactly
# as wide as the gap is placed at every track phase, the widest first.
# Wider or off-track wires only leave fill out, since every strip still has
# to fit the free area.
TRACK = 0.48
WIRE = 0.2


def channel_strips(clearance, length, space, track=TRACK, upright=True):
    grids = []
    for empty in (7, 6, 5, 4):
        width = round((empty + 1) * track - WIRE - 2 * clearance, 3)
        phases = math.ceil((width + space) / track)
        offsets = [round(WIRE / 2 + clearance + phase * track, 3) for phase in range(phases)]
        if upright:
            grids.append(grid(width, length, space, across=phases * track,
                              origins=[(offset, 0.0) for offset in offsets]))
        else:
            grids.append({"size": (length, width), "pitch": (length + space, phases * track),
                          "space": space, "origins": [(0.0, offset) for offset in offsets]})
    return grids


# Metal3 channels
# Metal3 runs across the chip on 0.42 um tracks (flow/tracks.tcl). Run 23's
# central window at 1200,1200 came to 24.68% after fill with boxes only
# (17.18% drawn), and its release run failed M3Fil.h there; strips as wide as
# the gaps of 4 to 7 empty tracks (1.00 to 2.26 um) go in after the 3 um box,
# as on Metal2.
TRACK_ACROSS = 0.42


# Metal1 to Metal3 are crowded in the core, and their 800 um windows there
# stayed under 25% with 1 um of clearance (run 8). They keep the kit's own
# 0.42 um (MFil.c), rounded up, and a denser grid. Metal2 then fills its
# channels and takes the 1 um box at the filler spacing on four origins.
# Metal4 joined them once the clock nets were routed on Metal4 and Metal5:
# run 20's central window at 1200,1200 came to 19.25% after fill with 1 um
# of clearance (12.64% drawn), and the release run failed M4Fil.h there.
for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    crowded = metal in ("Metal1", "Metal2", "Metal3", "Metal4")
    clearance, pitch = (0.45, 0.6) if crowded else (1.0, 1.2)
    boxes = [grid(3.0, 3.0, pitch), grid(3.0, 1.0, pitch), grid(1.0, 1.0, pitch)]
    if metal == "Metal2":
        quarter = [(0.0, 0.0), (0.725, 0.0), (0.0, 0.725), (0.725, 0.725)]
        boxes = [grid(3.0, 3.0, pitch), *channel_strips(clearance, 2.0, 0.45),
                 grid(1.0, 1.0, 0.45, origins=quarter)]
    if metal == "Metal3":
        boxes = [grid(3.0, 3.0, pitch), *channel_strips(clearance, 2.0, pitch, TRACK_ACROSS, upright=False),
                 grid(3.0, 1.0, pitch), grid(1.0, 1.0, pitch)]
    FILLS.append({
        "name": metal,
        "shapes": [(metal + ".filler", 0.0)],
        "boxes": boxes,
        "space": {metal: clearance, metal + ".filler": pitch, "TRANS": 1.0},
        "edges": {},
        "blocks": [metal + ".nofill", metal + ".slit", "NoMetFiller"],
        "outlines": "macros",
    })

# TopMetal filler must be at least 5 um wide and at most 10 um (TM1Fil.a, TM1Fil.a1).
for metal in ("TopMetal1", "TopMetal2"):
    FILLS.append({
        "name": metal,
        "shapes": [(metal + ".filler", 0.0)],
        "boxes": [grid(5.0, 10.0, 3.1), grid(5.0, 5.0, 3.1)],
        "space": {metal: 3.1, metal + ".filler": 3.1, "TRANS": 4.9},
        "edges": {},
        "blocks": [metal + ".nofill", metal + ".slit", "NoMetFiller"],
        "outlines": "macros",
    })

# Macros
# A macro keeps every fill out of its outline on the layers it draws itself.
# Bond pads draw no outline, so their bounding box is taken.
MACROS = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler[0-9]*", "bondpad_*"]

# Density rules of the kit's density deck: global limits over the chip, and
# local limits in 800 um windows at a 400 um step
DENSITY = [
    ("Activ", ["Activ", "Activ.filler", "Activ.mask"], [], (0.35, 0.55), (0.25, 0.65)),
    ("GatPoly", ["GatPoly", "GatPoly.filler"], [], (0.15, None), None),
]
for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    DENSITY.append((metal, [metal, metal + ".filler"], [metal + ".slit"], (0.35, 0.60), (0.25, 0.75)))
for metal in ("TopMetal1", "TopMetal2"):
    DENSITY.append((metal, [metal, metal + ".filler"], [metal + ".slit"], (0.25, 0.70), None))
WINDOW = 800.0
STEP = 400.0


def layer_index(layout, key):
    layer, datatype = LAYERS[key]
    return layout.find_layer(layer, datatype)


def is_macro(cell):
    return any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in MACROS)


def chip_box(layout, top):
    # Same chip area as the density deck: prBoundary, else the seal ring's
    # boundary, else the layout extent
    for key in ("prBoundary", "EdgeSeal.boundary"):
        index = layer_index(layout, key)
        if index is not None and not top.bbox(index).empty():
            return top.bbox(index)
    return top.bbox()


def block_box(layout, cell, fill):
    outline = layer_index(layout, "Outline")
    box = cell.bbox(outline) if outline is not None else db.Box()
    if fill["outlines"] == "cells":
        if box.empty() and is_macro(cell):
            box = cell.bbox()
        return None if box.empty() else box
    if not is_macro(cell):
        return None
    index = layer_index(layout, fill["name"])
    if index is None or cell.bbox(index).empty():
        return None
    return cell.bbox() if box.empty() else box


def local_keepout(layout, cell, fill, block, depth):
    # Only shapes within reach of the block's edge can push the keep-out
    # beyond it, so a macro's inside is never read.
    dbu = layout.dbu
    keepout = db.Region()
    extent = cell.bbox()
    strips = [extent]
    if block is not None:
        keepout.insert(block)
        reach = max([*fill["space"].values(), *fill["edges"].values(), 0.0]) + 0.01
        inner = block.enlarged(-round(reach / dbu), -round(reach / dbu))
        if inner.width() > 0 and inner.height() > 0:
            strips = [
                db.Box(extent.left, extent.bottom, inner.left, extent.top),
                db.Box(inner.right, extent.bottom, extent.right, extent.top),
                db.Box(inner.left, extent.bottom, inner.right, inner.bottom),
                db.Box(inner.left, inner.top, inner.right, extent.top),
            ]

    def gather(key):
        index = layer_index(layout, key)
        region = db.Region()
        if index is None:
            return region
        for strip in strips:
            shapes = cell.begin_shapes_rec_overlapping(index, strip)
            if depth is not None:
                shapes.max_depth = depth
            region.insert(shapes)
        return region

    for key, distance in fill["space"].items():
        keepout += gather(key).sized(round(distance / dbu))
    for key, distance in fill["edges"].items():
        shapes = gather(key)
        size = round(distance / dbu)
        keepout += shapes.sized(size) - shapes.sized(-size)
    for key in fill["blocks"]:
        keepout += gather(key)
    return keepout.merged()


def keepout_region(layout, top, fill):
    region = local_keepout(layout, top, fill, None, 0)
    cache = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in cache:
            cache[cell.cell_index()] = local_keepout(layout, cell, fill, block_box(layout, cell, fill), None)
        local = cache[cell.cell_index()]
        if local.is_empty():
            continue
        for transform in instance.cell_inst.each_cplx_trans():
            region.insert(local.transformed(transform))
    return region


def fill_cell(layout, fill, width, height):
    dbu = layout.dbu
    name = f"fill_{fill['name'].replace('+', '_')}_{round(width * 1000)}x{round(height * 1000)}"
    cell = layout.create_cell(name)
    for key, inset in fill["shapes"]:
        layer, datatype = LAYERS[key]
        box = db.DBox(inset, inset, width - inset, height - inset)
        cell.shapes(layout.layer(layer, datatype)).insert(box.to_itype(dbu))
    return cell


def place_fill(layout, holder, fill, free):
    # Every fill sits on a grid fixed to the chip origin, so the output does
    # not depend on tiling or on the order of the free polygons.
    #
    # fill_region hands back as remaining parts only the polygons that took a
    # box, and drops the rest. A free polygon too small for the first box
    # would then never see the smaller ones, so each batch of boxes is cut
    # out of the free area here instead, with its spacing, across polygons.
    dbu = layout.dbu
    footprint_layer = layout.layer(*LAYERS[fill["shapes"][0][0]])
    count = 0
    for boxes in fill["boxes"]:
        width, height = boxes["size"]
        cell = fill_cell(layout, fill, width, height)
        footprint = db.Box(0, 0, round(width / dbu), round(height / dbu))
        row = db.Vector(round(boxes["pitch"][0] / dbu), 0)
        column = db.Vector(0, round(boxes["pitch"][1] / dbu))
        for x, y in boxes["origins"]:
            batch = layout.create_cell(f"{holder.name}_batch")
            batch.fill_region(free, cell.cell_index(), footprint, row, column,
                              db.DPoint(x, y).to_itype(dbu), None, db.Vector(), None)
            count += sum(instance.cell_inst.size() for instance in batch.each_inst())
            placed = db.Region(batch.begin_shapes_rec(footprint_layer))
            free -= placed.sized(round(boxes["space"] / dbu))
            holder.move_instances(batch)
            layout.delete_cell(batch.cell_index())
    return count


def windows(chip, dbu):
    # Window origins follow the deck: a 400 um grid from the chip corner, and
    # a last row and column that end on the far chip edges
    starts = []
    for low, high in ((chip.left, chip.right), (chip.bottom, chip.top)):
        size = (high - low) * dbu
        count = max(1 + math.floor((size - WINDOW) / STEP), 1)
        values = [low + round(number * STEP / dbu) for number in range(count)]
        if size > WINDOW + (count - 1) * STEP:
            values.append(high - round(WINDOW / dbu))
        starts.append(values)
    side = round(WINDOW / dbu)
    return [db.Box(x, y, x + side, y + side) for x in starts[0] for y in starts[1]]


class Areas(db.TileOutputReceiver):

    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value


def window_areas(region, chip, dbu, threads):
    # Areas are summed from 400 um tiles. The last row and column of windows
    # sit off the 400 um grid, so each grid offset gets its own tiling.
    step = round(STEP / dbu)
    boxes = windows(chip, dbu)
    groups = {}
    for box in boxes:
        groups.setdefault(((box.left - chip.left) % step, (box.bottom - chip.bottom) % step), []).append(box)
    areas = {}
    for group in groups.values():
        left = min(box.left for box in group)
        bottom = min(box.bottom for box in group)
        columns = (max(box.left for box in group) - left) // step + 2
        rows = (max(box.bottom for box in group) - bottom) // step + 2
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = threads
        processor.tile_size(STEP, STEP)
        processor.tiles(columns, rows)
        processor.tile_origin(left * dbu, bottom * dbu)
        processor.input("layer", region)
        receiver = Areas()
        processor.output("area", receiver)
        processor.queue("_output(area, to_f(layer.area(_tile.bbox)), false)")
        processor.execute("density windows")
        for box in group:
            column = (box.left - left) // step
            row = (box.bottom - bottom) // step
            areas[(box.left, box.bottom)] = sum(receiver.values.get((column + i, row + j), 0.0)
                                                for i in (0, 1) for j in (0, 1))
    return [(areas[(box.left, box.bottom)], box) for box in boxes]


def layer_areas(layout, cell, chip, threads, store=None):
    # Merging hierarchically first keeps the SRAM arrays from being flattened
    # shape by shape. The fill cells are measured flat, because a deep merge
    # over a million fill instances takes far longer than the flat one.
    results = {}
    for name, adds, subtracts, _, _ in DENSITY:
        region = db.Region()
        for key in adds:
            index = layer_index(layout, key)
            if index is not None:
                shapes = cell.begin_shapes_rec(index)
                region += db.Region(shapes, store) if store else db.Region(shapes)
        for key in subtracts:
            index = layer_index(layout, key)
            if index is not None:
                shapes = cell.begin_shapes_rec(index)
                region -= db.Region(shapes, store) if store else db.Region(shapes)
        region = region.merged()
        if store:
            region.flatten()
            region.merge()
        results[name] = (region.area(chip), window_areas(region, chip, layout.dbu, threads))
    return results


def densities(areas, chip):
    results = {}
    for name, (total, windowed) in areas.items():
        results[name] = {
            "global": total / chip.area(),
            "windows": [(area / (box & chip).area(), box) for area, box in windowed],
        }
    return results


def report(title, results, dbu):
    print(f"{title}: layer, global, lowest and highest window, in percent")
    misses = []
    for name, _, _, global_limits, window_limits in DENSITY:
        result = results[name]
        low = min(result["windows"], key=lambda entry: entry[0])
        high = max(result["windows"], key=lambda entry: entry[0])
        flags = []
        if global_limits[0] is not None and result["global"] < global_limits[0]:
            flags.append("global below minimum")
        if global_limits[1] is not None and result["global"] > global_limits[1]:
            flags.append("global above maximum")
        if window_limits and low[0] < window_limits[0]:
            flags.append(f"window at {low[1].p1.to_dtype(dbu)} below minimum")
        if window_limits and high[0] > window_limits[1]:
            flags.append(f"window at {high[1].p1.to_dtype(dbu)} above maximum")
        print(f"  {name:10s} {result['global'] * 100:6.2f} {low[0] * 100:6.2f} {high[0] * 100:6.2f}  "
              + ", ".join(flags))
        misses += [f"{name} {flag}" for flag in flags]
    print("lowest windows by lower left corner, in percent")
    for name, _, _, _, window_limits in DENSITY:
        if window_limits:
            lowest = sorted(results[name]["windows"], key=lambda entry: entry[0])[:5]
            print(f"  {name:10s} " + ", ".join(
                f"{value * 100:.2f} at {box.p1.to_dtype(dbu)}" for value, box in lowest))
    sys.stdout.flush()
    return misses


def main():
    input_path = option("input")
    output_path = option("output")
    if not input_path or not output_path:
        fail("fill.py: input and output must be given (-rd input=IN.gds -rd output=OUT.gds)")
    threads = int(option("threads", "4"))
    edge = float(option("edge", "70"))
    measure = option("report", "1") not in ("0", "false", "no")
    start = time.time()

    layout = db.Layout()
    layout.read(input_path)
    top = layout.cell(option("topcell")) if option("topcell") else layout.top_cell()
    if top is None:
        fail(f"fill.py: top cell {option('topcell')} not found in {input_path}")
    dbu = layout.dbu
    chip = chip_box(layout, top)
    print(f"fill.py: {top.name} in {input_path}, chip {chip.to_dtype(dbu)}, read in {time.time() - start:.1f} s")

    if measure:
        store = db.DeepShapeStore()
        store.threads = threads
        drawn = layer_areas(layout, top, chip, threads, store)
        report("before fill", densities(drawn, chip), dbu)
        print(f"fill.py: densities measured in {time.time() - start:.1f} s")

    # Fill area
    # A band along the chip edge is left empty for the seal ring, which goes
    # in the IO_SEALRING_OFFSET outside the bond pads.
    margin = round(edge / dbu)
    area = db.Region(chip.enlarged(-margin, -margin))

    holder = layout.create_cell(f"{top.name}_fill")
    for fill in FILLS:
        begin = time.time()
        keepout = keepout_region(layout, top, fill)
        free = area - keepout
        count = place_fill(layout, holder, fill, free)
        print(f"fill.py: {fill['name']}: {count} boxes in {time.time() - begin:.1f} s")
        sys.stdout.flush()
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))

    # The fill never touches a drawn shape or other fill on its own layer, so
    # its area adds to the drawn area window by window.
    if measure:
        added = layer_areas(layout, holder, chip, threads)
        for name, (total, windowed) in drawn.items():
            extra_total, extra_windowed = added[name]
            drawn[name] = (total + extra_total,
                           [(value + extra[0], box) for (value, box), extra in zip(windowed, extra_windowed)])
        misses = report("after fill", densities(drawn, chip), dbu)
    else:
        misses = []

    layout.write(output_path)
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"fill.py: wrote {output_path} in {time.time() - start:.1f} s, peak memory {memory:.0f} MB")
    # A density that the deck would fail stops the flow here, with the GDS
    # written for a look, instead of an hour later in the release run (run 23
    # read Metal3 at 24.68% in its own measure and went on).
    if misses:
        fail("fill.py: FAIL, after fill: " + "; ".join(misses))


main()
