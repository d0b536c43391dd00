# picture of a GDS from above, with the kit's layer colours, showing the layers whose properties name
# matches a pattern (by default the routing layers M2 to M7 and the cell and macro outlines)
# usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png LAYER_PROPERTIES.lyp [WIDTH [PATTERN]]
import re
import sys

import klayout.db as db
import klayout.lay as lay

layout_path, picture_path, properties_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
pattern = re.compile(sys.argv[5] if len(sys.argv) > 5 else r"\bM[2-7] drawing|[Bb]oundary")

view = lay.LayoutView()
view.load_layout(layout_path, True)
view.load_layer_props(properties_path)
shown = []
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = bool(pattern.search(properties.name))
    if properties.visible:
        shown.append(properties.name.split()[-2])
    layers.next()
view.max_hier()
top = view.cellview(0).layout().top_cell()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = int(width * box.height() / box.width())
view.save_image(picture_path, width, height)
print(f"layout_picture: {picture_path}, {width} x {height} pixels, {box.width():.2f} x {box.height():.2f} um, "
      f"layers {' '.join(shown)}")
