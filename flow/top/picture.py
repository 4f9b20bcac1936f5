# README picture of the routed top: placed cells from the merged GDS, every
# macro outlined and named, no metal. Run as: klayout -zz -rd gds=... -rd
#   def_file=... -rd lefs="..." -rd out=... [-rd width=900] -r flow/top/picture.py

import re

import pya

image_width = int(globals().get("width", "900"))

# Macro sizes from their abstracts
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Macro placements from the routed DEF
units = 1000.0
placed = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match and match.group(2) in sizes:
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))
        if line.startswith("END COMPONENTS"):
            break
if not placed:
    raise RuntimeError(f"picture: no macro of {sorted(sizes)} in {def_file}")


view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu

# Outlines, and names drawn as polygons so that they scale with the layout,
# on layers of their own. The font has capitals only.
outline_layer = layout.layer(pya.LayerInfo(1000, 0, "macros"))
label_layer = layout.layer(pya.LayerInfo(1002, 0, "names"))
backing_layer = layout.layer(pya.LayerInfo(1001, 0, "name backing"))
font = pya.TextGenerator.default_generator()


def draw(text, height, x, y, anchor):
    glyphs = font.text(text, dbu, height)
    box = glyphs.bbox()
    left = x / dbu - (box.width() / 2 if anchor == "centre" else 0)
    glyphs.move(int(round(left)) - box.left, int(round(y / dbu - box.height() / 2)) - box.bottom)
    top.shapes(label_layer).insert(glyphs)
    return pya.DBox(left * dbu, y - height / 2, left * dbu + box.width() * dbu, y + height / 2)


# Slices by name in their middle. Every other macro gets its generate
# indices inside it, and its unit's name above the unit's macros, a row
# higher where two names would meet.
units = {}
for name, master, x, y, width, height in placed:
    top.shapes(outline_layer).insert(pya.DBox(x, y, x + width, y + height))
    if re.fullmatch(r"u_slice\d+", name):
        draw(name, 12.0, x + width / 2, y + height / 2, "centre")
        continue
    indices = "/".join(re.findall(r"\[(\d+)\]", name))
    if indices:
        top.shapes(backing_layer).insert(pya.DBox(x + 1.0, y + height / 2 - 3.5, x + width - 1.0, y + height / 2 + 3.5))
        draw(indices, min(5.0, 0.8 * width / (0.6 * len(indices) / 0.8)), x + width / 2, y + height / 2, "centre")
    units.setdefault(name.split(".")[0], []).append(pya.DBox(x, y, x + width, y + height))

# Macros of a unit that stand side by side share one name
groups = []
for unit, boxes in units.items():
    for box in sorted(boxes, key=lambda box: box.left):
        if groups and groups[-1][0] == unit and box.left - groups[-1][1].right < 2.0:
            groups[-1][1] += box
        else:
            groups.append([unit, pya.DBox(box)])

taken = []
above = max(group.top for _, group in groups) + 5.0
for unit, group in sorted(groups, key=lambda item: item[1].left):
    left = max(group.left, 1.0)
    row = 0
    while True:
        middle = above + 8.0 * row
        extent = pya.DBox(left - 2.0, middle - 4.0, left + 0.75 * 6.0 * len(unit) + 2.0, middle + 4.0)
        if not any(extent.overlaps(other) for other in taken):
            break
        row += 1
    taken.append(extent)
    top.shapes(backing_layer).insert(extent)
    draw(unit, 6.0, left, middle, "left")

# Cells by their active layer, faint so that the outlines stand out; the
# metal layers, straps included, stay off
view.add_missing_layers()
shown = {
    (11, 0): {"fill_color": 0x9fb8d8, "frame_color": 0x9fb8d8, "dither_pattern": 0},
    (1000, 0): {"fill_color": 0xc03030, "frame_color": 0xc03030, "dither_pattern": 1, "width": 2},
    (1001, 0): {"fill_color": 0xffffff, "frame_color": 0xffffff, "dither_pattern": 0},
    (1002, 0): {"fill_color": 0x000000, "frame_color": 0x000000, "dither_pattern": 0},
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    for attribute, value in shown.get(key, {}).items():
        setattr(properties, attribute, value)
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
box = top.dbbox()
image_height = int(round(image_width * box.height() / box.width()))
view.zoom_box(box.enlarged(2.0, 2.0))
view.save_image(out, image_width, image_height)
print(f"picture: {out}, {image_width} x {image_height} px, {len(placed)} macros named")
