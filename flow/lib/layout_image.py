# ---------------------------------------------------------------------------
# layout_image.py
# Picture of a placed DEF, run by klayout -zz
# ---------------------------------------------------------------------------
"""Draw the die, the standard cells, the macros and the top supply straps.

Variables given with -rd: def_file, lef_files (separated by spaces), image
and small_image. The large image is 2,400 pixels wide, the small one 800.

With -rd units, the cells are coloured by unit instead and the straps are
left out. units lists PATTERN=COLOUR pairs, the first match deciding, and
image_width sets the width of image (small_image may then be left out).
"""

import fnmatch
import os
import re
from collections import Counter, defaultdict

import pya

units = globals().get("units", "")
small_image = globals().get("small_image", "")
image_width = int(globals().get("image_width", 2400))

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
if units:
    options.lefdef_config.instance_property_name = "name"
    options.lefdef_config.produce_routing = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.produce_via_geometry = False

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

macro_height = 20 / placed.dbu
fill_cell = re.compile(r"_(fill|decap)_")


def unit_of(name):
    """Top-level instance of a flat name, with its generate scope."""
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    if parts[0].startswith("u_"):
        return parts[0]
    return None


# Unit colours
unit_rules = []
for number, pair in enumerate(units.split()):
    pattern, colour = pair.rsplit("=", 1)
    unit_rules.append((pattern, int(colour.lstrip("#"), 16), picture.layer(10 + number, 0), 10 + number))


def rule_of(unit):
    for rule in unit_rules:
        if unit is not None and fnmatch.fnmatchcase(unit, rule[0]):
            return rule
    return None


placed_boxes = []
for instance in placed_top.each_inst():
    box = instance.bbox()
    if box.empty() or instance.cell.name.startswith("VIA") or fill_cell.search(instance.cell.name):
        continue
    name = str(instance.property("name") or "") if units else ""
    placed_boxes.append((name, box))

# Cells whose names carry no unit, such as the buffers and the flops that
# synthesis named after a top-level net, take the unit most of their
# neighbours have on nets of 32 pins or fewer. Clock, reset and scan
# enable nets are wider and take no part.
unit = {}
if units:
    for name, box in placed_boxes:
        unit[name] = unit_of(name)
    neighbours = defaultdict(list)
    with open(def_file) as text:
        inside = False
        pins = None
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                pins = []
                stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
            if pins is None:
                continue
            connections, plus, _ = stripped.partition("+")
            pins.extend(name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", connections)
                        if name != "PIN")
            if plus or stripped.endswith(";"):
                if 1 < len(pins) <= 32:
                    for name in pins:
                        neighbours[name].extend(other for other in pins if other != name)
                pins = None
    for _ in range(8):
        found = {}
        for name, known in unit.items():
            if known is not None:
                continue
            votes = Counter(unit.get(other) for other in neighbours.get(name, ()))
            votes.pop(None, None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)

cells = pya.Region()
macros = pya.Region()
unit_cells = defaultdict(pya.Region)
for name, box in placed_boxes:
    if box.height() > macro_height:
        macros.insert(box)
        continue
    rule = rule_of(unit.get(name)) if units else None
    if rule is None:
        cells.insert(box)
    else:
        unit_cells[rule[2]].insert(box)
top.shapes(cell_layer).insert(cells.merged())
top.shapes(macro_layer).insert(macros)
for pattern, colour, layer, number in unit_rules:
    print(f"layout_image.py: {pattern:<28} {colour:06x} {unit_cells[layer].count():7d} cells")
if units:
    print(f"layout_image.py: {'other':<28} d2d2d2 {cells.count():7d} cells")
for layer, region in unit_cells.items():
    top.shapes(layer).insert(region.merged())

# Macros with a unit colour of their own, such as the tiles
for name, box in placed_boxes:
    rule = rule_of(name) if units else None
    if rule is not None and box.height() > macro_height:
        top.shapes(rule[2]).insert(box)

if not units:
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
for pattern, colour, layer, number in unit_rules:
    show(f"{number}/0", pattern, colour, 0, 1)
if units:
    show("2/0", "other cells", 0xd2d2d2, 0, 0)
else:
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
for path, width in ((image, image_width), (small_image, 800)):
    if not path:
        continue
    height = round(width * box.height() / box.width())
    view.save_image(path, width, height)
    print(f"layout_image.py: {path}, {width} x {height} pixels")
