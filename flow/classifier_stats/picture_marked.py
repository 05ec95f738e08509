# ============================================================================
# picture_marked.py -- routed top with the ECO's cells marked
# ============================================================================
# Run by KLayout in batch mode with gds, boxes (one cell a line: name and
# its box in um), png and width set by -rd NAME=VALUE. The open viewer's
# highlights need its window, which a batch run does not have, so the
# marks are drawn here on a layer of their own over the final GDS.
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the kit's GDS that are drawn, dimmed: M1 to M7 and the cell
# boundaries. The supply mesh on M8 and M9 would cover the die.
SHOWN = {19: "#404040", 20: "#505050", 30: "#505070", 40: "#405060", 50: "#504060", 60: "#506050",
         70: "#605040", 100: "#808080", 235: "#808080"}
MARK_LAYER = db.LayerInfo(1000, 0, "eco")
MARK_MARGIN = 1.0


def fail(message):
    print(f"picture_marked: {message}")
    sys.exit(1)


view = lay.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None:
    fail(f"{gds} has no single top cell")

marks = top.shapes(layout.layer(MARK_LAYER))
count = 0
with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            fail(f"unreadable line in {boxes}: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        marks.insert(db.DBox(x0, y0, x1, y1).enlarged(MARK_MARGIN, MARK_MARGIN))
        count += 1
if not count:
    fail(f"no cells to mark in {boxes}")

view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#000000")
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    if info is not None and info.layer == MARK_LAYER.layer and info.datatype == MARK_LAYER.datatype:
        layer.fill_color = 0xff3030
        layer.frame_color = 0xff3030
        layer.dither_pattern = 0
        layer.visible = True
    elif info is not None and info.layer in SHOWN and info.datatype == 0:
        colour = int(SHOWN[info.layer][1:], 16)
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1
        layer.visible = True
    else:
        layer.visible = False
view.zoom_fit()
box = top.dbbox()
width = int(width)
view.save_image(png, width, max(1, int(width * box.height() / box.width())))
print(f"picture_marked: {png}, {count} cells marked")
