# ---------------------------------------------------------------------------
# layout_image.py
# Picture of a placed DEF, run by klayout -zz
# ---------------------------------------------------------------------------
"""Draw the die, the standard cells, the macros and the top supply straps.

Variables given with -rd: def_file, lef_files (separated by spaces), image
and small_image. The large image is 2,400 pixels wide, the small one 800.
"""

import os

import pya

# ---------------------------------------------------------------------------
# Placed DEF
# ---------------------------------------------------------------------------

# The reader takes relative LEF paths from the DEF's folder, and it draws
# a macro from its LEF only when told, since every macro names a FOREIGN
# cell. The outlines give each cell its full size.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

placed = pya.Layout()
placed.read(def_file, options)
placed_top = placed.top_cell()

# ---------------------------------------------------------------------------
# Picture layers
# ---------------------------------------------------------------------------

# Only outlines and the straps are drawn. Macros are told from standard
# cells by their height, which is above 20 um for every macro.
picture = pya.Layout()
picture.dbu = placed.dbu
top = picture.create_cell(placed_top.name)
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
strap_layers = {name: picture.layer(number, 0) for name, number in (("TopMetal1", 3), ("TopMetal2", 4))}
macro_layer = picture.layer(5, 0)

top.shapes(die_layer).insert(placed_top.bbox())

cells = pya.Region()
macros = pya.Region()
macro_height = 20 / placed.dbu
for instance in placed_top.each_inst():
    box = instance.bbox()
    if box.empty() or instance.cell.name.startswith("VIA"):
        continue
    if box.height() > macro_height:
        macros.insert(box)
    else:
        cells.insert(box)
top.shapes(cell_layer).insert(cells.merged())
top.shapes(macro_layer).insert(macros)

for name, layer in strap_layers.items():
    index = placed.find_layer(pya.LayerInfo(name))
    if index is not None:
        top.shapes(layer).insert(placed_top.shapes(index))

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(source, name, colour, dither, width):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# The first layer in the list is drawn on top.
show("2/0", "standard cells", 0x1f5fa8, 0, 0)
show("5/0", "macros", 0x505050, 5, 2)
show("1/0", "die", 0x202020, 1, 2)
show("4/0", "TopMetal2", 0xf0c8c8, 0, 0)
show("3/0", "TopMetal1", 0xf0dcb4, 0, 0)

view.max_hier()
view.zoom_fit()

# ---------------------------------------------------------------------------
# Images
# ---------------------------------------------------------------------------

box = top.dbbox()
for path, width in ((image, 2400), (small_image, 800)):
    height = round(width * box.height() / box.width())
    view.save_image(path, width, height)
    print(f"layout_image.py: {path}, {width} x {height} pixels")
