# picture of a GDS with the kit's layer colours, from above with every level of the hierarchy shown
# usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png LAYER_PROPERTIES.lyp [WIDTH]
import sys

import klayout.lay as lay

layout_path, picture_path, properties_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.load_layout(layout_path, True)
view.load_layer_props(properties_path)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(picture_path, width, height)
print(f"layout_picture: {picture_path}, {width} x {height} pixels, {box.width():.2f} x {box.height():.2f} um")
