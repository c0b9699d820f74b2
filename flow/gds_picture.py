"""Usage: $PYTHON_EXE flow/gds_picture.py LAYOUT.gds PNG

Draws the routed layout from its GDS with the kit's layer colours (sg13g2.lyp under
$PDK_ROOT), showing the drawn metal layers, but no vias, cell names or text.
"""

import os
import sys

import klayout.lay as lay

WIDTH = 1600
# drawn metal of the signal layers and the power grid, by the layer file's names
SHOWN = {"Metal1.drawing", "Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing",
         "TopMetal1.drawing"}

if len(sys.argv) != 3:
    sys.exit(__doc__)
gds, png = sys.argv[1:]
layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
for path in (gds, layer_file):
    if not os.path.isfile(path):
        sys.exit(f"missing file: {path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_file)
view.max_hier()
shown = 0
for node in view.each_layer():
    visible = node.name in SHOWN
    node.visible = visible
    shown += visible
if shown == 0:
    sys.exit("none of the drawn layers is in the layer file")
view.zoom_fit()
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(png, WIDTH, height)
print(f"wrote {png}: {WIDTH} x {height}, {shown} layers")
