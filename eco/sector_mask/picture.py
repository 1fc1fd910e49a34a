"""Draws one candidate band and the spine of the ECO's GDS with the new cells marked: mask flops in red,
the rest of the new logic in yellow. Run in KLayout's Python:
klayout -zz -r picture.py -rd gds=GDS -rd layout_def=ECO_DEF -rd cells=NEW_CELLS -rd band=x0,y0,x1,y1
    -rd spine=x0,y0,x1,y1 -rd tile_lef_path=TILE_LEF -rd out=PREFIX, from the project's root. Released cells
are grey and the tiles black."""

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import netlist  # noqa: E402

names = set(open(cells).read().split())  # noqa: F821
with open(layout_def) as handle:  # noqa: F821
    text = handle.read()
start = text.find("\nCOMPONENTS ")
places = {}
others = []
for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text[start:text.find("\nEND COMPONENTS")], re.M):
    name = name.replace("\\", "")
    if name in names:
        places[name] = (master, int(x), int(y))
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        others.append((master, int(x), int(y)))
missing = names - set(places)
if missing:
    raise RuntimeError("%d new cells not placed in the DEF, such as %s" % (len(missing), sorted(missing)[0]))
macros = netlist.kit_macros()

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu
flop_layer = layout.layer(1000, 0, "mask flops")
logic_layer = layout.layer(1001, 0, "new logic")
cell_layer = layout.layer(1002, 0, "released cells")
tile_lef = netlist.read_lef([tile_lef_path])  # noqa: F821
macros.update(tile_lef)


def outline(master, x, y):
    macro = macros[master]
    return pya.Box(int(x / 1000.0 / dbu), int(y / 1000.0 / dbu),
                   int((x / 1000.0 + macro.width) / dbu), int((y / 1000.0 + macro.height) / dbu))


# New cells are drawn 0.5 um larger on every side, so that a single gate shows at the scale of the spine.
for name, (master, x, y) in places.items():
    layer = flop_layer if name.startswith("u_register_block.sector_mask_") else logic_layer
    top.shapes(layer).insert(outline(master, x, y).enlarged(int(0.5 / dbu)))
for master, x, y in others:
    top.shapes(cell_layer).insert(outline(master, x, y))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    colours = {1000: 0xff3030, 1001: 0xffe000, 1002: 0x505860}
    if props.source_layer in colours:
        props.fill_color = colours[props.source_layer]
        props.frame_color = 0x202428 if props.source_layer == 1002 else props.fill_color
        props.dither_pattern = 0
        props.width = 1
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()
for label, area in (("band", band), ("spine", spine)):  # noqa: F821
    x0, y0, x1, y1 = (float(value) for value in area.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    width = 1400
    height = max(200, int(width * (y1 - y0) / (x1 - x0)))
    view.save_image("%s_%s.png" % (out, label), width, height)  # noqa: F821
    print("wrote %s_%s.png" % (out, label))
