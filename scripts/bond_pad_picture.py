"""Picture of the sealed and filled GDS around one bond pad: the seal ring, the bond pad with its
opening, the bridge and the edge of the pad cell. Run as
klayout -zz -r bond_pad_picture.py -rd gds=GDS -rd def=DEF -rd instance=NAME -rd lyp=LYP -rd png=PNG."""
import re
import sys

import pya

MARGIN_UM = 45.0
SIZE = 640
# Activ, the pad metals, Passiv, the pad marker and the seal ring
LAYERS = [(1, 0), (10, 0), (126, 0), (134, 0), (9, 0), (41, 0), (39, 0)]


def argument(name):
    value = globals().get(name)
    if value is None:
        print(f"bond_pad_picture: missing -rd {name}=...")
        sys.exit(2)
    return value


text = open(argument("def")).read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
placed = re.search(rf"^\s*-\s+{re.escape(argument('instance'))}\s+\S+\s+\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                   text, re.M)
if not units or not placed:
    print(f"bond_pad_picture: no UNITS or no placed {argument('instance')} in {argument('def')}")
    sys.exit(2)
scale = float(units[1])
x, y = int(placed[1]) / scale, int(placed[2]) / scale

view = pya.LayoutView()
view.load_layout(argument("gds"), False)
view.load_layer_props(argument("lyp"))
wanted = {f"{layer}/{datatype}" for layer, datatype in LAYERS}
shown = 0
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    key = f"{props.source_layer}/{props.source_datatype}"
    props.visible = key in wanted
    shown += props.visible
    view.set_layer_properties(it, props)
    it.next()
if shown == 0:
    print("bond_pad_picture: none of the layers is in the layer properties")
    sys.exit(2)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(x - MARGIN_UM, y - MARGIN_UM, x + 70 + MARGIN_UM, y + 70 + MARGIN_UM))
view.save_image(argument("png"), SIZE, SIZE)
print(f"bond_pad_picture: {argument('instance')} at ({x:g}, {y:g}) um, {shown} layers, wrote {argument('png')}")
