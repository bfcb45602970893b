# Layout and placement density pictures of a DEF

import pya

# klayout passes source (the DEF), lefs and out (the pictures' path prefix).

# Cell sizes from the LEFs, since their views here carry no shapes
sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

layout_options = pya.LoadLayoutOptions()
config = layout_options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False

placed = pya.Layout()
placed.read(source, layout_options)
top = placed.top_cell()
die = top.dbbox()

# One picture layer each for the die, pads and macros, and standard cells
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0, "die")
block_layer = picture.layer(2, 0, "macros and pads")
cell_layer = picture.layer(3, 0, "standard cells")
canvas.shapes(die_layer).insert(die)

tile = 40.0
columns = int(die.width() / tile) + 1
rows = int(die.height() / tile) + 1
area = [0.0] * (columns * rows)
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    width, height = sizes[instance.cell.name]
    box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    if width > 60.0 or height > 60.0:
        canvas.shapes(block_layer).insert(box)
        continue
    canvas.shapes(cell_layer).insert(box)
    column = int((box.center().x - die.left) / tile)
    row = int((box.center().y - die.bottom) / tile)
    area[row * columns + column] += box.width() * box.height()

view = pya.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

styles = {die_layer: (0x000000, 1), block_layer: (0x808080, 0), cell_layer: (0x2050c0, 0)}
for properties in view.each_layer():
    color, dither = styles[properties.layer_index()]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
view.save_image(out + ".png", 1400, 1400)

# Placement density, as standard-cell area over each 40 um tile
density = [min(value / (tile * tile), 1.0) for value in area]
image = pya.Image(columns, rows, density)
image.trans = pya.DCplxTrans(tile, 0.0, False, pya.DVector(die.left, die.bottom))
image.min_value = 0.0
image.max_value = 1.0
colours = pya.ImageDataMapping()
colours.clear_colormap()
colours.add_colormap_entry(0.0, 0xffffff)
colours.add_colormap_entry(0.3, 0x80c0ff)
colours.add_colormap_entry(0.6, 0xffd040)
colours.add_colormap_entry(0.9, 0xff2020)
image.data_mapping = colours
for properties in view.each_layer():
    properties.visible = properties.layer_index() != cell_layer
view.insert_image(image)
view.save_image(out + "_density.png", 1400, 1400)

busy = sum(1 for value in density if value > 0.8)
print(f"{busy} tiles of {tile:.0f} um are over 80 % standard cells")
